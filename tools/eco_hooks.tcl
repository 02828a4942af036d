# ============================================================================
# eco_hooks.tcl
# laypnr commands of the release 1.2 timing ECO on a routed database
# ============================================================================

# repair_routed_timing repairs on extracted parasitics, routes the changed
# nets in detail, extracts again and takes back a round that lost. The ECO
# stage calls it with every start cell locked, so that it adds buffers where
# the swaps and sizing left a setup miss, then mends hold at FF. It keeps the
# clock tree (-skip_last_gasp leaves out the clock moves of near misses),
# moves no cell along late paths, removes no buffer and rebuilds no logic,
# so that the netlist changes only by buffers. A hold margin just under zero
# mends ends that fail hold without padding those that meet it.
proc hook_eco_buffer {} {
  repair_routed_timing -rounds 3 -skip_layers \
    -setup_margin $::setup_margin -hold_margin -0.1 \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -repair_args {-skip_last_gasp -skip_remap -skip_pin_swap -skip_gate_cloning -skip_vt_swap
                  -skip_cell_moves -skip_buffer_removal}
}
