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

# The partitions and the scheduler's tables get a branch of their own behind one buffer at the core clock
# multiplexer, so that the tree builder, which ignores the views' insertion delay here, builds the
# registers' tree and the macros' tree apart, and top_clock_tree.tcl balances the two.
set mux [$block findInst u_test_clocking/u_core_clock_mux/u_cell]
set core_net [[$mux findITerm X] getNet]
set macro_net [odb::dbNet_create $block core_clk_macros]
$macro_net setSigType CLOCK
set macro_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_macros]
set moved 0
foreach iterm [$core_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isBlock]} {
        $iterm disconnect
        $iterm connect $macro_net
        incr moved
    }
}
if {$moved != 8} {
    error "top_clock_muxes.tcl: $moved macro clock pins on [$core_net getName], expected 8"
}
[$macro_buffer findITerm A] connect $core_net
[$macro_buffer findITerm X] connect $macro_net
lassign [$mux getLocation] x y
$macro_buffer setLocation $x [expr {$y + [[$mux getMaster] getHeight]}]
$macro_buffer setPlacementStatus PLACED
puts "top_clock_muxes.tcl: $moved macro clock pins behind clkbuf_macros"
global_connect
detailed_placement
