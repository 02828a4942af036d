# ==============================================================================
# release21.mk
# Layout, sign-off, checks, views and CI of release 2.1
# ==============================================================================

# Release 2.1 is the routed 2.0 database with spare cells wired to the 2.1
# function (tools/release21.mk). Every later step reuses the 2.0 rules on the
# 2.1 folder, with the 2.1 constraints.
R21_CONFIG      := signoff/itp_21.toml
R21_SIGNOFF_RUN := build/signoff/itp-2.1
R21_HANDOFF_DIR := build/handoff-2.1
R21_SUBMAKE      = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
                   PNR_DIR=$(R21_PNR_DIR) -o $(R21_PNR_DIR)/final.odb PNR_NETLIST=$(R20_SYNTH_NETLIST) \
                   PNR_SDC_FUNC=$(R21_SDC_FUNC) PNR_SDC_MBIST=$(R21_SDC_MBIST) PNR_SDC_SHIFT=$(R12_SDC_SHIFT) \
                   PNR_SDC_SOURCED="$(R21_SDCS)" PNR_VARIANT_SETTINGS=flow/settings_20.tcl

.PHONY: r21-layout r21-signoff r21-checks r21-handoff r21-ci r21-picture r21-drc-draws

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

r21-layout: $(R21_PNR_DIR)/final.odb
	$(R21_SUBMAKE) gds route-picture route-reports

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The configuration, the BIST workload's IR run with the 1.0 GHz macro
# powers, the critical paths, and the project's checks and equivalence job
r21-signoff: r21-layout $(R21_SYNTH_NETLIST) $(R21_SRC)/applied
	$(SIGNOFF) run $(R21_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run $(R21_CONFIG) --only power,ir -D power_mode=mbist -D power_workload=test=mbist,period_ns=1.000 \
	    --out build/signoff-21-mbist-ir -j $(THREADS)
	$(R21_SUBMAKE) critical-paths SIGNOFF_RUN=$(R21_SIGNOFF_RUN) CRITICAL_THREADS=$(THREADS)
	$(MAKE) r21-checks

# The routed netlist against the 2.1 RTL, the 2.0 netlist against it as the
# failure case, and the project's checks of the routed layout
r21-checks: r21-layout
	$(MAKE) r21-equivalence-routed $(R21_DIR)/equivalence-2.0/different
	$(MAKE) r21-routed-checks r21-routed-checks-fail
	$(MAKE) scan-shift-check slvt-check bist-paths-check \
	    CHECK_NETLIST=$(R21_PNR_DIR)/final.v CHECK_CHAINS=$(R21_PNR_DIR)/scan_chains.tsv \
	    CHECKS_DIR=$(R21_DIR)/checks SCAN_SHIFT_DIR=$(R21_DIR)/checks/scan_shift

# Sign-off DRC draws on the 2.1 layout beside the default one, and the
# windows that they checked, with the cells and nets of the change
R21_DRC_SEEDS := 2 3 4 5

$(foreach seed,$(R21_DRC_SEEDS),r21-drc-$(seed)): r21-drc-%:
	$(SIGNOFF) run $(R21_CONFIG) --only drc --seed $* --out build/signoff-21-drc-$* -j 2

r21-drc-draws:
	$(MAKE) -j 4 $(foreach seed,$(R21_DRC_SEEDS),r21-drc-$(seed))
	$(PYTHON3) flow/drc_windows.py --die 150.66 150.66 --change $(R20_PNR_DIR)/final.def $(R21_PNR_DIR)/final.def \
	    $(R21_SIGNOFF_RUN) $(foreach seed,$(R21_DRC_SEEDS),build/signoff-21-drc-$(seed)) | tee $(R21_DIR)/drc_windows.txt

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Views of release 2.1 beside those of 2.0, with Liberty at the 2.1
# constraints and the spare cell list with the used spares marked. The
# abstract must keep the pins and outline of 2.0.
r21-handoff: r21-layout r20-handoff
	$(R21_SUBMAKE) handoff HANDOFF_DIR=$(R21_HANDOFF_DIR) HANDOFF_WORK=$(R21_DIR)/h \
	    HANDOFF_SDC_PREFIX=constraints/itp21_ SIM_PERIOD=$(R20_PERIOD) \
	    SIM_DIR=$(R21_DIR)/tb SIM_FILES="$(R21_SIM_FILES)" CASES_DIR=$(R21_DIR)/checks/tests
	$(PYTHON3) checks/abstract_compare.py --reference $(R20_HANDOFF_DIR)/itp.lef --candidate $(R21_HANDOFF_DIR)/itp.lef
	$(PYTHON3) checks/spare_cells.py --reference $(R20_PNR_DIR)/6_spares.def --def $(R21_PNR_DIR)/final.def \
	    --settings flow/settings.tcl --variant flow/settings_20.tcl --chains $(R21_PNR_DIR)/scan_chains.tsv \
	    --map $(R21_MAP) --list $(R21_HANDOFF_DIR)/itp_spare_cells.txt

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The 2.1 bench and its run on the 2.0 RTL, and the lock and design checks
# of the configuration. The spare map needs the routed 2.0 database, which
# CI does not build.
r21-ci: $(R21_SRC)/applied
	$(SIGNOFF) run $(R21_CONFIG) --only lock,design,bench --out build/signoff-21-ci -j $(THREADS)
	$(MAKE) r21-bench-on-2.0

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The 2.0 layout dimmed, with the nets and spare cells of the change drawn
# over it in white, thickened so that they show at 800 pixels
$(R21_PNR_DIR)/reports/change.png: $(R21_PNR_DIR)/final.def $(R21_MAP) flow/change_picture.tcl
	mkdir -p $(@D)
	PNR_DIR=$(R21_PNR_DIR) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_MAP=$(R21_MAP) QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_TOOL) -no_splash -exit flow/change_picture.tcl

$(R21_PNR_DIR)/reports/change_over_2.0.png: $(R21_PNR_DIR)/reports/change.png $(R20_PNR_DIR)/reports/routed.png
	convert $< -fill black -fuzz 8% -opaque "#f75b8b" -fuzz 0 -colorspace HSL -channel G -separate +channel \
	    -threshold 35% -morphology Dilate Disk:3 -transparent black $(@D)/change_mask.png
	convert $(R20_PNR_DIR)/reports/routed.png -modulate 35 $(@D)/routed_2.0_dim.png
	composite $(@D)/change_mask.png $(@D)/routed_2.0_dim.png $@

r21-picture: r21-layout $(R21_PNR_DIR)/reports/change_over_2.0.png
	convert $(R21_PNR_DIR)/reports/routed.png -resize 800x -colors 64 doc/images/itp_routed_2.1.png
	convert $(R21_PNR_DIR)/reports/change_over_2.0.png -resize 800x -colors 64 doc/images/itp_change_2.1.png
