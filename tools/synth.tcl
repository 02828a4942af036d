# ==============================================================================
# synth.tcl
# gatesyn synthesis of the itp partition
# ==============================================================================

# Words on the command line are NAME=VALUE settings from tools.mk
foreach word $argv {
    if {![regexp {^([A-Z_]+)=(.*)$} $word -> name value]} {
        error "synth.tcl: expected NAME=VALUE, got '$word'"
    }
    set setting($name) $value
}
foreach name {DESIGN_JSON SDC PLATFORM_DIR OUT_DIR UPDATE_QUEUE_DEPTH THREADS} {
    if {![info exists setting($name)]} { error "synth.tcl: $name is not set" }
}
set out $setting(OUT_DIR)
set platform $setting(PLATFORM_DIR)

set_thread_count $setting(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner, RVT and LVT. The first file sets ps and fF, and the fakeram
# views, which are in ns and pF, come last.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
foreach macro $macros {
    read_lef -library $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# The platform's bars, plus DFFHQx4, which has no scan twin, and the falling
# edge flops. Scan flops are left to the layout flow, which swaps every
# DFFHQN for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* *DFFL* ICGx*DC* SDF*}

# One tie cell per constant port, so that the scan stitch can take each
# scan_out from its tie on its own
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# design.json is parsed by pattern, since the interpreter has no json package
set handle [open $setting(DESIGN_JSON)]
set design [read $handle]
close $handle

proc json_strings {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} { return {} }
    return [lmap {whole item} [regexp -all -inline {"([^"]*)"} $body] { set item }]
}
set files [json_strings $design files]
if {![llength $files]} { error "synth.tcl: no \"files\" in $setting(DESIGN_JSON)" }

set include_options {}
foreach folder [json_strings $design inc] {
    lappend include_options -include $folder
}

read_rtl -top itp -parameter UPDATE_QUEUE_DEPTH=$setting(UPDATE_QUEUE_DEPTH) \
    -ignore_assertions {*}$include_options {*}$files

# ------------------------------------------------------------------------------
# Registers and clock gates
# ------------------------------------------------------------------------------

# Registers keep their RTL names and polarity for the sign-off RTL check
# and the equivalence job.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gates are added where at least a byte shares one enable. Their test pin is
# tied low here and taken to scan_en by the scan stitch.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $setting(SDC)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

file mkdir $out
file delete -force $out/stages $out/hints
synthesize -stages $out/stages

write_netlist $out/itp.v
write_hints $out/hints
write_register_record $out/itp.registers.tsv

report_results                 > $out/itp.results.rpt
report_estimate -path_count 4  > $out/itp.estimate.rpt
report_checks -path_count 20   > $out/itp.timing.rpt
report_cell_usage -flat        > $out/itp.usage.rpt
report_check_types -violators  > $out/itp.electrical.rpt
report_self_check              > $out/itp.self_check.rpt

# ------------------------------------------------------------------------------
# Cell summary
# ------------------------------------------------------------------------------

array set count {cells 0 logic 0 flops 0 clock_gates 0 buffers 0 macros 0 lvt 0 rvt 0 slvt 0}
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro] || [string match fakeram* $master]} {
        incr count(macros)
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr count(cells)
    set cell_area [expr {$cell_area + $area}]
    switch -glob -- $master {
        DFF* - SDF* { incr count(flops) }
        ICG*        { incr count(clock_gates) }
        TIE*        {}
        default {
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                incr count(buffers)
            } else {
                incr count(logic)
            }
        }
    }
    switch -glob -- $master {
        *_ASAP7_75t_SL { incr count(slvt) }
        *_ASAP7_75t_L  { incr count(lvt) }
        *_ASAP7_75t_R  { incr count(rvt) }
    }
}
set slvt_pct [expr {$count(cells) ? 100.0 * $count(slvt) / $count(cells) : 0.0}]

set handle [open $out/itp.cells.rpt w]
puts $handle [format "%-34s %12s" "Figure" "Value"]
puts $handle [format "%-34s %12d" "Standard cells" $count(cells)]
puts $handle [format "%-34s %12d" "Flip-flops" $count(flops)]
puts $handle [format "%-34s %12d" "Clock gates" $count(clock_gates)]
puts $handle [format "%-34s %12d" "Buffers and inverters" $count(buffers)]
puts $handle [format "%-34s %12d" "Other logic cells" $count(logic)]
puts $handle [format "%-34s %12d" "Macros" $count(macros)]
puts $handle [format "%-34s %12d" "LVT cells" $count(lvt)]
puts $handle [format "%-34s %12d" "RVT cells" $count(rvt)]
puts $handle [format "%-34s %12d" "SLVT cells" $count(slvt)]
puts $handle [format "%-34s %12.2f" "SLVT share (%)" $slvt_pct]
puts $handle [format "%-34s %12.2f" "Cell area (um2)" $cell_area]
puts $handle [format "%-34s %12.2f" "Macro area (um2)" $macro_area]
puts $handle [format "%-34s %12.1f" "Worst setup slack, ideal (ps)" [worst_slack -max]]
puts $handle [format "%-34s %12.1f" "Total negative slack, ideal (ps)" [total_negative_slack -max]]
close $handle

# ------------------------------------------------------------------------------
# Constraints as read
# ------------------------------------------------------------------------------

# The mode file with the files it sources pasted in, for the layout flow
set handle [open $setting(SDC)]
set text [read $handle]
close $handle
set merged {}
foreach line [split $text \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
        set part [open $included]
        append merged [read $part]
        close $part
    } else {
        append merged $line \n
    }
}
set handle [open $out/itp.sdc w]
puts -nonewline $handle $merged
close $handle
