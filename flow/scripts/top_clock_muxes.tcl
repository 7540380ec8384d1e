# The tree of each clock domain starts at its test-clock multiplexer in test_clocking. Each multiplexer
# stands next to its functional clock pin on the south edge, where the test clock pin also lies, so that
# the tree builder roots the domain's tree there and both sources reach it on short wires.
set block [ord::get_db_block]
set test_clock [[$block findBTerm test_clk] getNet]
set moved 0
foreach iterm [$test_clock getITerms] {
    set mux [$iterm getInst]
    set functional [[$mux findITerm A0] getNet]
    set port [lindex [$functional getBTerms] 0]
    if {$port eq ""} {
        error "top_clock_muxes.tcl: [$mux getName] does not select a clock port"
    }
    set pin [[lindex [$port getBPins] 0] getBBox]
    set y [expr {[[$block getCoreArea] yMin] + 2 * [[$mux getMaster] getHeight]}]
    $mux setLocation [$pin xMin] $y
    $mux setPlacementStatus PLACED
    puts "top_clock_muxes.tcl: [$mux getName] at the pin [$port getName]"
    incr moved
}
if {$moved != 3} {
    error "top_clock_muxes.tcl: $moved multiplexers on test_clk, expected 3"
}

# The partitions and the scheduler's tables on one side and the top's registers on the other get a buffer
# each at the core clock multiplexer, so that the tree builder, which ignores the views' insertion delay
# here, builds the two trees apart from the multiplexer on, and top_clock_tree.tcl balances them.
set mux [$block findInst u_test_clocking/u_core_clock_mux/u_cell]
set core_net [[$mux findITerm X] getNet]
lassign [$mux getLocation] x y
set height [[$mux getMaster] getHeight]
set branches {}
foreach side {macros registers} {
    set net [odb::dbNet_create $block core_clk_$side]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_$side]
    set y [expr {$y + $height}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set branches $side [list $net $buffer]
}
set moved {macros 0 registers 0}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set side [expr {[[[$iterm getInst] getMaster] isBlock] ? "macros" : "registers"}]
    $iterm disconnect
    $iterm connect [lindex [dict get $branches $side] 0]
    dict incr moved $side
}
if {[dict get $moved macros] != 8} {
    error "top_clock_muxes.tcl: [dict get $moved macros] macro clock pins on [$core_net getName], expected 8"
}
dict for {side branch} $branches {
    lassign $branch net buffer
    [$buffer findITerm A] connect $core_net
    [$buffer findITerm X] connect $net
    puts "top_clock_muxes.tcl: [dict get $moved $side] clock pins behind clkbuf_$side"
}
global_connect
detailed_placement
