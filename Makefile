# ==============================================================================
# Makefile
# Build, check and sign-off targets of itp
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

UPDATE_QUEUE_DEPTH ?= 18
THREADS            ?= 4
PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/asap7

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/itp.toml
SIGNOFF_FLAGS  ?=

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: all synth floorplan place floorplan-check sim model equivalence early ci ci-function ci-layout signoff handoff clean FORCE

all: synth place-reports route-reports gds route-picture

# ------------------------------------------------------------------------------
# Tool rules
# ------------------------------------------------------------------------------

include tools/tools.mk
include tools/pnr.mk
include tools/sim.mk
include checks/checks.mk
include checks/release20.mk
include tools/checks_sim.mk
include flow/flow.mk
include flow/route.mk
include flow/handoff.mk
include eco/eco.mk
include tools/eco.mk
include tools/release12.mk
include eco/release12.mk
include eco/release21.mk
include eco/release22.mk
include eco/release24.mk
include eco/release25.mk
include tools/release20.mk
include flow/release20.mk
include tools/release21.mk
include flow/release21.mk
include tools/release22.mk
include flow/release22.mk
include tools/release23.mk
include tools/release24.mk
include tools/release25.mk
include flow/release23.mk
include flow/release24.mk
include flow/release25.mk
include checks/release21.mk
include tools/checks_sim21.mk
include checks/release22.mk
include checks/release23.mk
include tools/checks_sim22.mk

# The last database and netlist of the flow that CI runs
PLACED_DEF     ?= build/pnr/9_detail_place.def
PLACED_NETLIST ?= build/pnr/9_detail_place.v

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing" >&2
	@exit 1
endif

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff-early -j $(THREADS)

# A whole run signs off every release. Releases 1.0, 1.1 and 1.2 each start
# from the routed database of the one before, and so do 2.0 and 2.1, while
# 2.2 is a layout of its own. 2.3 and 2.4 are laid out on their own too,
# but their sign-off compares their pins with the routed 2.0 DEF, so 2.3
# follows both the 2.0 and the 2.2 sign-off, and 2.4 the 2.0 sign-off. 2.5
# follows the 2.4 sign-off, whose layout is its reset edge check's failure
# case. The steps run three at a time, each with
# its own thread count, after the sources and settings that they read. The
# clock figures' failure case of 2.0 reads the 1.2 sign-off run, so it
# comes last. SIGNOFF_FLAGS=--record refreshes runs/signoff.csv.
SIGNOFF_THREADS_1X ?= 8
SIGNOFF_THREADS_2X ?= 4
SIGNOFF_THREADS_22 ?= 4

.PHONY: signoff-1x signoff-20 signoff-21 signoff-22 signoff-23 signoff-24 signoff-25 signoff-10

signoff:
	$(MAKE) $(ECO_SRC)/applied $(R21_SRC)/applied $(R22_SRC)/applied $(R24_SRC)/applied $(R25_SRC)/applied $(SYNTH_DIR)/settings.txt
	$(MAKE) -j 3 signoff-1x signoff-21 signoff-23 signoff-25
	$(MAKE) r20-clock-figures-fail

signoff-1x:
	$(MAKE) signoff-10 THREADS=$(SIGNOFF_THREADS_1X)
	$(MAKE) eco-signoff THREADS=$(SIGNOFF_THREADS_1X)
	$(MAKE) r12-signoff THREADS=$(SIGNOFF_THREADS_1X)

signoff-20:
	$(MAKE) r20-signoff THREADS=$(SIGNOFF_THREADS_2X) R20_CLOCK_CASE=

signoff-21: signoff-20
	$(MAKE) r21-signoff THREADS=$(SIGNOFF_THREADS_2X)

signoff-22:
	$(MAKE) r22-signoff THREADS=$(SIGNOFF_THREADS_22)

signoff-23: signoff-20 signoff-22
	$(MAKE) r23-signoff THREADS=$(SIGNOFF_THREADS_22)

signoff-24: signoff-20
	$(MAKE) r24-signoff THREADS=$(SIGNOFF_THREADS_22)

signoff-25: signoff-24
	$(MAKE) r25-signoff THREADS=$(SIGNOFF_THREADS_22)

# Release 1.0: the layout and the GDS are rebuilt first, then the
# configuration reads the files that [files] names, the named critical paths
# are reported from its timing inputs, and the project's own checks run on
# the same layout.
signoff-10: $(SYNTH_NETLIST) $(PNR_DIR)/final.def $(PNR_DIR)/final.gds route-reports route-picture
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only power,ir -D power_mode=mbist -D power_workload=test=mbist \
	    --out build/signoff-mbist-ir -j $(THREADS)
	$(MAKE) critical-paths CRITICAL_THREADS=$(THREADS)
	$(MAKE) routed-checks routed-checks-fail
	$(MAKE) equivalence EQ_NETLIST=$(PNR_DIR)/final.v EQ_DIR=build/equivalence-routed

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# Views of the routed block for the top level, in build/handoff, with the
# read-back of the abstract and each Liberty view in a top session. Views of
# release 1.0 go to build/handoff, then those of releases 1.1 to 2.5 to
# build/handoff-1.1 and so on, which the second make builds with these rules.
handoff: $(HANDOFF_FILES) handoff-readback-fail
ifeq ($(filter $(PNR_DIR),$(ECO_PNR_DIR) $(R12_PNR_DIR) $(R20_PNR_DIR) $(R21_PNR_DIR) $(R22_PNR_DIR) $(R23_PNR_DIR) $(R24_PNR_DIR) $(R25_PNR_DIR)),)
	$(MAKE) eco-handoff
	$(MAKE) r12-handoff
	$(MAKE) r20-handoff
	$(MAKE) r21-handoff
	$(MAKE) r22-handoff
	$(MAKE) r23-handoff
	$(MAKE) r24-handoff
	$(MAKE) r25-handoff
endif

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The function checks, the layout, the 1.1 bench, the 1.2 configuration's
# lock and design checks, the 2.0 and 2.5 flows through placement and the
# 2.1 bench run side by side (make -j4 ci). CI no longer places 2.2 to 2.4,
# whose flow 2.5 takes.
ci: ci-function ci-layout eco-ci r12-ci r20-ci r21-ci r25-ci

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-ci -j $(THREADS)

ci-layout:
	$(MAKE) place-reports
	$(MAKE) equivalence EQ_NETLIST=$(PLACED_NETLIST)
	$(MAKE) early
	$(MAKE) project-checks project-checks-fail

clean:
	rm -rf build/synth build/equivalence build/equivalence-routed build/pnr build/tb build/checks build/handoff build/signoff build/signoff-ci build/signoff-early \
	    build/eco build/handoff-1.1 build/signoff-eco-ci build/signoff-eco-mbist-ir \
	    build/eco12 build/handoff-1.2 build/signoff-12-ci build/signoff-12-mbist-ir build/update-trial \
	    build/signoff-update-trial build/r20 build/handoff-2.0 build/signoff-20-ci build/signoff-20-early \
	    build/signoff-20-mbist-ir $(wildcard build/signoff-20-drc-*) \
	    build/r21 build/handoff-2.1 build/signoff-21-ci build/signoff-21-mbist-ir $(wildcard build/signoff-21-drc-*) \
	    build/r22 build/handoff-2.2 build/signoff-22-ci build/signoff-22-early build/signoff-22-mbist-ir \
	    $(wildcard build/signoff-22-drc-*) \
	    build/r23 build/handoff-2.3 build/signoff-23-ci build/signoff-23-early build/signoff-23-mbist-ir \
	    $(wildcard build/signoff-23-drc-*) \
	    build/r24 build/handoff-2.4 build/signoff-24-ci build/signoff-24-early build/signoff-24-mbist-ir \
	    $(wildcard build/signoff-24-drc-*) \
	    build/r25 build/handoff-2.5 build/signoff-25-ci build/signoff-25-early build/signoff-25-mbist-ir \
	    $(wildcard build/signoff-25-drc-*)
