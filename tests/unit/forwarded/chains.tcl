set root [file normalize [file join [file dirname [info script]] .. .. ..]]
source [file join $root flow settings.tcl]
source [file join $root flow netlist.tcl]
source [file join $root flow forwarded.tcl]

# kit cells at SS and the PLL
set platform $::env(PLATFORM_DIR)
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef]
read_lef [file join $root macros pll_dec pll_dec.lef]
foreach lib {asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib} {
    read_liberty [file join $platform lib NLDM $lib]
}
read_liberty [file join $root macros pll_dec pll_dec_ss.lib]
read_verilog $::env(CASE_NETLIST)
link_design vdec
read_sdc $::env(CASE_SDC)

# a die of 120 by 60 um, the PLL at the middle of the core's south edge
initialize_floorplan -site asap7sc7p5t -die_area {0 0 120 60} -core_area {2.16 2.16 117.84 57.84}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pll [$block findInst u_pll]
set pll_width [[$pll getMaster] getWidth]
$pll setLocation [expr {([$core xMin] + [$core xMax] - $pll_width) / 2}] [$core yMin]
$pll setPlacementStatus FIRM
set box [$pll getBBox]
set keepout_top [expr {[$box yMax] + round($pll_halo * $dbu)}]

# port buffers at their pins, north, east and in the gap east of the keep-out; the other cells in a
# row above the keep-out
set pins [dict create \
    clk_out_north [list [expr {[$core xMin] + 30 * $dbu}] [expr {[$core yMax] - 2 * $dbu}]] \
    clk_out_east [list [expr {[$core xMax] - 4 * $dbu}] [expr {[$core yMin] + 30 * $dbu}]] \
    clk_out_south [list [expr {[$box xMax] + 12 * $dbu}] [expr {[$core yMin] + 2 * $dbu}]]]
set x [expr {[$core xMin] + 4 * $dbu}]
foreach inst [$block getInsts] {
    if {$inst eq $pll} {
        continue
    }
    set port ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
            set port [[lindex [[$iterm getNet] getBTerms] 0] getName]
        }
    }
    if {[dict exists $pins $port]} {
        $inst setLocation {*}[dict get $pins $port]
    } else {
        $inst setLocation $x [expr {$keepout_top + 4 * $dbu}]
        incr x [expr {3 * $dbu}]
    }
    $inst setPlacementStatus PLACED
}
puts [format "case: PLL at %.1f to %.1f um, keep-out top at %.1f um" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {$keepout_top / double($dbu)}]]

# chains, turns, and the chains again after the turns
set forward_net [[[$block findInst u_mux] findITerm Y] getNet]
set chains [forwarded_chains $forward_net]
foreach chain $chains {
    turn_repeater $chain $forward_net $pll
}
puts "case: after the turns"
forwarded_chains $forward_net
puts "case: done"
