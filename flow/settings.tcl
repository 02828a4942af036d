# ============================================================================
# settings.tcl
# Layout flow settings of the itp partition
# ============================================================================

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set design             itp
set thread_count       8
set build_dir          [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set netlist            [expr {[info exists ::env(PNR_NETLIST)] ? $::env(PNR_NETLIST) : "build/synth/itp.v"}]
set sdc_func           [expr {[info exists ::env(PNR_SDC_FUNC)] ? $::env(PNR_SDC_FUNC) : "constraints/itp_func.sdc"}]
set sdc_mbist          [expr {[info exists ::env(PNR_SDC_MBIST)] ? $::env(PNR_SDC_MBIST) : "constraints/itp_mbist.sdc"}]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir       $::env(FLOW_HOME)/platforms/asap7
set lib_dir            $platform_dir/lib/NLDM
set tech_lef           $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags            {R L SL}
set macro_masters      {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}
set site               asap7sc7p5t
set tap_cell           TAPCELL_ASAP7_75t_R
set dont_use           {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL*}

# Releases of the cell libraries, as the platform names them
set lib_releases       {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# Liberty files of one corner (SS, TT or FF), all Vts and the macros
proc corner_libraries {corner} {
  global lib_dir vt_tags macro_masters lib_releases
  set files {}
  foreach tag $vt_tags {
    dict for {group release} $lib_releases {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${release}.lib*]
    }
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization   0.52
set core_aspect        2.0
set core_margin        1.08
set row_height         0.27
set site_width         0.054

# ----------------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------------

# The top owns every third M7 track, counted from the die's left edge.
set m7_pitch           0.064
set m7_first_track     0.016
set m7_width           0.032
set m7_spacing         0.032
set m7_reserve_period  3
set m7_reserved_index  0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A channel holds the collars of four banks and about five hold buffers on
# each SRAM input, some 270 um2, under a third of its rows. Its rows stay
# near 12 um wide, so each row gets end caps on both sides as its taps.
set channel_width      14.04
set back_gap           0.108
set stack_gap          0.096
set macro_halo         1.08
set pin_mouth_depth    4.32
set pin_mouth_density  40
set channel_density    70

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_ns       M5
set pin_layer_west     M4
set pin_span_north     0.60
set pin_span_south     0.60
set pin_span_west      0.45
set pin_min_tracks     2

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

set tap_distance       25
set rail_width         0.018
set m5_width           0.12
set m5_pitch           5.4
set m6_width           0.288
set m6_pitch           5.4
# One M7 pair every 1.344 um and M8/M9 pairs every 10 um: the chooser
# macros' supply reaches M8 only through one-track M7 straps, and half these
# densities left a 2.77% drop against the 3% limit.
set m7_strap_groups    7
set m89_width          1.6
set m89_pitch          10.0
set m67_cut_pitch      {0.34 0.08}
set m89_cut_pitch      0.114

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set min_signal_layer   M2
set max_signal_layer   M7
set min_clock_layer    M4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count   16
set scan_balance_pct   5
set scan_swap_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_sync_first    {*sync*meta_q*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.62
set place_seed         1
set detail_max_move    {20 10}

# ----------------------------------------------------------------------------
# Derivative
# ----------------------------------------------------------------------------

# A derivative layout replaces some of the values above with its own.
if {[info exists ::env(PNR_VARIANT_SETTINGS)] && $::env(PNR_VARIANT_SETTINGS) ne ""} {
  source $::env(PNR_VARIANT_SETTINGS)
}
