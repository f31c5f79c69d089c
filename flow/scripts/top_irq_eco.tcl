# ==========================================================================
# top_irq_eco.tcl
# Slip interrupt of release 1.2 on the routed top
# ==========================================================================

# Run from the project's root with DSK_ECO_IN (the routed top of release
# 1.1 after its repair round), DSK_ECO_OUT, DSK_ECO_SDC (the patched
# functional SDC), DSK_ECO_SYNTH (the patched RTL's netlist, which names
# the new registers), DSK_LANE_VIEWS and DSK_THREADS. It writes
# 6_1_fill.odb and .sdc for the flow's final report and GDS.
#
# The change is made by hand, gate by gate, and the equivalence check
# against the resynthesized RTL judges it. No start cell moves: the new
# cells go into free sites beside their logic, and only the nets whose
# pins changed are routed again.

set results $::env(DSK_ECO_IN)
set out     $::env(DSK_ECO_OUT)
set views   $::env(DSK_LANE_VIEWS)
set libs    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out
set_thread_count $::env(DSK_THREADS)

# ---- Libraries, database and parasitics ------------------------------------

define_corners slow fast
foreach {corner tag view} {slow SS slow fast FF fast} {
    foreach flavour {LVT RVT SLVT} {
        read_liberty -corner $corner $libs/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $libs/fakeram7_128x64.lib
    read_liberty -corner $corner $views/dsk_lane_${view}.lib
}
read_db $results/6_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
set fill_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        dict set fill_masters $master 1
    }
}

# The router starts from the routed database: only nets that lose their
# wires below are routed again
remove_fillers
global_route -start_incremental

# ---- Names -----------------------------------------------------------------

# The new registers take the names that synthesis gives them in the
# patched RTL, so that the equivalence check pairs them by name
proc synth_name {netlist pattern} {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    if {![regexp -line "^\\s*\\S+\\s+\\\\($pattern\\S*)\\s*\\(" $text -> name]} {
        error "top irq eco: no register $pattern in $netlist"
    }
    return u_ahb/[string map {[ {\[} ] {\]}} $name]
}

set synth $::env(DSK_ECO_SYNTH)
for {set bit 0} {$bit < 4} {incr bit} {
    set enable_name($bit) [synth_name $synth "irq_enable\\\[$bit\\\]\\\$"]
}
set irq_name [synth_name $synth "irq\\\$"]

proc find_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "top irq eco: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "top irq eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# A register of the slave by its RTL name; the scan flop has only QN
proc slave_register {name} {
    return [find_inst "u_ahb/[string map {[ {\\\[} ] {\\\]}} $name]\$*"]
}

# Net behind the input buffer of a port
proc port_input {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        error "top irq eco: port $port has [llength $iterms] loads"
    }
    return [pin_net [[lindex $iterms 0] getInst] Y]
}

# Port and the input of its output buffer
proc port_output {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set driver [lindex [$net getITerms] 0]
    return [[$driver getInst] findITerm A]
}

# ---- Existing signals ------------------------------------------------------

set not_reset [pin_net [slave_register ahb_reset] QN]
set not_valid [pin_net [slave_register data_valid] QN]
set not_write [pin_net [slave_register data_write] QN]
set not_settings [pin_net [slave_register data_settings] QN]
set not_in_flight [pin_net [slave_register in_flight] QN]
for {set bit 0} {$bit < 5} {incr bit} {
    set not_index($bit) [pin_net [slave_register data_index\[$bit\]] QN]
}
for {set lane 0} {$lane < 4} {incr lane} {
    set not_slip($lane) [pin_net [slave_register status\[[expr {261 + $lane}]\]] QN]
}
foreach port {hsel hready htrans[1] hsize[0] hsize[1] hsize[2] hresetn hwdata[0] hwdata[1] hwdata[2] hwdata[3]} {
    set input($port) [port_input $port]
}
for {set bit 0} {$bit < 12} {incr bit} {
    set input(haddr[$bit]) [port_input haddr\[$bit\]]
}
set valid_d       [slave_register data_valid]
set error_d       [slave_register error_first]
set scan_from     [slave_register error_second]
set scan_to       [slave_register data_index\[0\]]
set register_clk  [pin_net $valid_d CLK]

# The gate takes the hclk register tree one level above the leaf buffer of
# data_valid, so that its four registers are clocked near the mean arrival
# of the hclk registers, which the port budgets count from (T11e at FF:
# 124 ps at that level and about 145 ps at the leaf, with the gate's
# delay of about 10 ps in between). The branch of the other gates is 50 ps
# earlier, and the registers there have three buffer levels below their gate.
set leaf_buffer   [[$register_clk getFirstOutput] getInst]
set gate_clk      [pin_net $leaf_buffer A]
set scan_enable   [pin_net $valid_d SE]

# ---- Cells and nets --------------------------------------------------------

set new_insts    {}
set touched_nets {}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc add_cell {name master connections} {
    global new_insts touched_nets
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "top irq eco: no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        dict set touched_nets [$net getName] $net
    }
    lappend new_insts $inst
    return $inst
}

# Moves the load pin onto a new net; the old net is routed again
proc move_load {iterm net} {
    global touched_nets
    set old [$iterm getNet]
    dict set touched_nets [$old getName] $old
    $iterm disconnect
    $iterm connect $net
    dict set touched_nets [$net getName] $net
}

set prefix u_ahb/irq_eco

# ---- Transfer to IRQ_ENABLE ------------------------------------------------

# haddr 0x01C, 32 bits wide, in an address phase; every other bit of the
# decode is as before, so only this address is added to the legal ones
set address_high [new_net u_ahb/irq_address_high]
set address_low  [new_net u_ahb/irq_address_low]
set address_zero [new_net u_ahb/irq_address_zero]
set address_ones [new_net u_ahb/irq_address_ones]
set irq_selected [new_net u_ahb/irq_selected]
add_cell ${prefix}_high OR5x1_ASAP7_75t_L [list A $input(haddr[11]) B $input(haddr[10]) \
    C $input(haddr[9]) D $input(haddr[8]) E $input(haddr[7]) Y $address_high]
add_cell ${prefix}_low OR5x1_ASAP7_75t_L [list A $input(haddr[6]) B $input(haddr[5]) \
    C $input(haddr[1]) D $input(haddr[0]) E $input(hsize[2]) Y $address_low]
add_cell ${prefix}_zero NOR3x1_ASAP7_75t_L [list A $address_high B $address_low \
    C $input(hsize[0]) Y $address_zero]
add_cell ${prefix}_ones AND5x1_ASAP7_75t_L [list A $input(haddr[4]) B $input(haddr[3]) \
    C $input(haddr[2]) D $input(hsize[1]) E $input(htrans[1]) Y $address_ones]
add_cell ${prefix}_select AND4x1_ASAP7_75t_L [list A $address_ones B $address_zero \
    C $input(hsel) D $input(hready) Y $irq_selected]

# data_valid takes the transfer, and error_first no longer flags it
set valid_next [new_net u_ahb/irq_valid_next]
set valid_pin  [$valid_d findITerm D]
set valid_old  [$valid_pin getNet]
move_load $valid_pin $valid_next
add_cell ${prefix}_valid AO21x1_ASAP7_75t_L [list A1 $irq_selected A2 $not_reset B $valid_old Y $valid_next]

set not_selected [new_net u_ahb/irq_not_selected]
set error_next   [new_net u_ahb/irq_error_next]
set error_pin    [$error_d findITerm D]
set error_old    [$error_pin getNet]
move_load $error_pin $error_next
add_cell ${prefix}_not_selected INVx1_ASAP7_75t_L [list A $irq_selected Y $not_selected]
add_cell ${prefix}_error AND2x2_ASAP7_75t_L [list A $error_old B $not_selected Y $error_next]

# ---- Data phase ------------------------------------------------------------

# data_index 7 and 0, from the inverted register outputs
set low_ones    [new_net u_ahb/irq_index_low]
set not_index7  [new_net u_ahb/irq_not_index7]
set index0      [new_net u_ahb/irq_index0]
set not_index0  [new_net u_ahb/irq_not_index0]
add_cell ${prefix}_index_low NOR3x1_ASAP7_75t_L [list A $not_index(0) B $not_index(1) \
    C $not_index(2) Y $low_ones]
add_cell ${prefix}_index7 NAND3x1_ASAP7_75t_L [list A $low_ones B $not_index(3) \
    C $not_index(4) Y $not_index7]
add_cell ${prefix}_index0 AND5x1_ASAP7_75t_L [list A $not_index(0) B $not_index(1) \
    C $not_index(2) D $not_index(3) E $not_index(4) Y $index0]
add_cell ${prefix}_not_index0 INVx1_ASAP7_75t_L [list A $index0 Y $not_index0]

# Write strobe and clock gate, open in the AHB reset. The strobe keeps the
# RTL's stall term (a settings index with a transfer in flight), which no
# transfer to 0x01C can reach, so that the equivalence check sees the same
# next state from every start state.
set stall       [new_net u_ahb/irq_stall]
set not_strobe  [new_net u_ahb/irq_not_strobe]
set gate_enable [new_net u_ahb/irq_gate_enable]
set irq_clk     [new_net u_ahb/irq_clk]
add_cell ${prefix}_stall NOR2x1_ASAP7_75t_L [list A $not_settings B $not_in_flight Y $stall]
add_cell ${prefix}_strobe OR4x1_ASAP7_75t_L [list A $not_valid B $not_write C $not_index7 D $stall \
    Y $not_strobe]
add_cell ${prefix}_gate_enable NAND2x1_ASAP7_75t_L [list A $not_strobe B $not_reset Y $gate_enable]
# ICGx2: in a trial an ICGx1 among the four registers gave their clock
# pins 62.9 ps of slew at TT, over the limit of 60
add_cell u_ahb/u_irq_gate/u_icg ICGx2_ASAP7_75t_R [list CLK $gate_clk ENA $gate_enable \
    SE $scan_enable GCLK $irq_clk]

# IRQ_ENABLE, with its synchronous reset. Each hwdata bit is buffered
# beside its input buffer, an HB3xp67 that already drives the shadows: in
# a trial an AND gate 35 um away took hwdata[2] to 322 ps of slew at SS,
# over the limit of 320, and with the gates beside the input buffers the
# reset net's 14 pins reached 382 ps instead.
for {set bit 0} {$bit < 4} {incr bit} {
    set data($bit)       [new_net u_ahb/irq_hwdata$bit]
    set enable_d($bit)   [new_net u_ahb/irq_enable_d$bit]
    set not_enable($bit) [new_net u_ahb/irq_not_enable$bit]
    add_cell ${prefix}_hwdata$bit BUFx2_ASAP7_75t_L [list A $input(hwdata[$bit]) Y $data($bit)]
    add_cell ${prefix}_enable_d$bit AND2x2_ASAP7_75t_L [list A $data($bit) B $not_reset \
        Y $enable_d($bit)]
    set enable_flop($bit) [add_cell $enable_name($bit) SDFHx1_ASAP7_75t_L [list CLK $irq_clk \
        D $enable_d($bit) SE $scan_enable QN $not_enable($bit)]]
}

# Read data: IRQ_ENABLE at 0x01C, and ID bits 1:0 from 01 to 10
for {set bit 0} {$bit < 4} {incr bit} {
    set read_term($bit) [new_net u_ahb/irq_read$bit]
    add_cell ${prefix}_read$bit NOR2x1_ASAP7_75t_L [list A $not_index7 B $not_enable($bit) \
        Y $read_term($bit)]
    set buffer_pin($bit) [port_output hrdata\[$bit\]]
    set read_old($bit)   [$buffer_pin($bit) getNet]
    set read_next($bit)  [new_net u_ahb/irq_hrdata$bit]
    move_load $buffer_pin($bit) $read_next($bit)
}
add_cell ${prefix}_hrdata0 AO21x1_ASAP7_75t_L [list A1 $read_old(0) A2 $not_index0 B $read_term(0) \
    Y $read_next(0)]
add_cell ${prefix}_hrdata1 OR3x1_ASAP7_75t_L [list A $read_old(1) B $index0 C $read_term(1) \
    Y $read_next(1)]
add_cell ${prefix}_hrdata2 OR2x2_ASAP7_75t_L [list A $read_old(2) B $read_term(2) Y $read_next(2)]
add_cell ${prefix}_hrdata3 OR2x2_ASAP7_75t_L [list A $read_old(3) B $read_term(3) Y $read_next(3)]

# ---- Interrupt register and port -------------------------------------------

set pair_low   [new_net u_ahb/irq_pair_low]
set pair_high  [new_net u_ahb/irq_pair_high]
set any_slip   [new_net u_ahb/irq_any]
set irq_d      [new_net u_ahb/irq_next]
set not_irq    [new_net u_ahb/irq_inverted]
set irq_q      [new_net u_ahb/irq]
add_cell ${prefix}_pair_low OA22x2_ASAP7_75t_L [list A1 $not_slip(0) A2 $not_enable(0) \
    B1 $not_slip(1) B2 $not_enable(1) Y $pair_low]
add_cell ${prefix}_pair_high OA22x2_ASAP7_75t_L [list A1 $not_slip(2) A2 $not_enable(2) \
    B1 $not_slip(3) B2 $not_enable(3) Y $pair_high]
add_cell ${prefix}_any NAND2x1_ASAP7_75t_L [list A $pair_low B $pair_high Y $any_slip]
add_cell ${prefix}_irq_d AND3x1_ASAP7_75t_L [list A $any_slip B $not_reset C $input(hresetn) Y $irq_d]
set irq_flop [add_cell $irq_name SDFHx1_ASAP7_75t_L [list CLK $register_clk D $irq_d \
    SE $scan_enable QN $not_irq]]
add_cell ${prefix}_irq_q INVx1_ASAP7_75t_L [list A $not_irq Y $irq_q]

# The port on the north edge, one track pair east of hresp, with the
# output buffer and pin shape of the other AHB outputs
set hresp_pin   [lindex [[$block findBTerm hresp] getBPins] 0]
set hresp_box   [lindex [$hresp_pin getBoxes] 0]
set hresp_buf   [lindex [[[$block findBTerm hresp] getNet] getITerms] 0]
set port_net    [new_net hirq]
set port        [odb::dbBTerm_create $port_net hirq]
$port setIoType OUTPUT
$port setSigType SIGNAL
set pin         [odb::dbBPin_create $port]
set pin_x       [expr {[$hresp_box xMin] + 768}]
odb::dbBox_create $pin [$hresp_box getTechLayer] $pin_x [$hresp_box yMin] \
    [expr {$pin_x + [$hresp_box getDX]}] [$hresp_box yMax]
$pin setPlacementStatus FIRM
dict set touched_nets hirq $port_net
add_cell output_hirq [[[$hresp_buf getInst] getMaster] getName] [list A $irq_q Y $port_net]

# ---- Scan link -------------------------------------------------------------

# The five flops join the hclk chain between error_second and
# data_index[0], the interrupt register last, so that its ungated clock
# captures from the gated IRQ_ENABLE chain
set link_pin [$scan_to findITerm SI]
set link_in  [$link_pin getNet]
move_load $link_pin $not_irq
[$enable_flop(0) findITerm SI] connect $link_in
for {set bit 1} {$bit < 4} {incr bit} {
    [$enable_flop($bit) findITerm SI] connect $not_enable([expr {$bit - 1}])
}
[$irq_flop findITerm SI] connect $not_enable(3)

# ---- Placement -------------------------------------------------------------

# Each new cell starts at the mean of the start cells that share a signal
# net with it (clock and scan enable left out); cells with new neighbours
# only take the mean of the others. The legalizer later moves the new
# cells alone, into the nearest free sites.
proc signal_neighbours {inst} {
    global scan_enable
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $scan_enable} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

set placed {}
set sum_x 0
set sum_y 0
foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach other [signal_neighbours $inst] {
        if {[dict exists $before [$other getName]]} {
            lassign [$other getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs]} {
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
        incr sum_x $x
        incr sum_y $y
    }
}
set count [dict size $placed]
foreach inst $new_insts {
    if {![dict exists $placed [$inst getName]]} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
    }
}

# The gate goes among its four registers: placed by its enable logic in a
# trial, its ICGx1 drove 5.9 fF of clock wire with a 93 ps slew at SS
set sum_x 0
set sum_y 0
for {set bit 0} {$bit < 4} {incr bit} {
    lassign [$enable_flop($bit) getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
[find_inst u_ahb/u_irq_gate/u_icg] setLocation [expr {$sum_x / 4}] [expr {$sum_y / 4}]

# The hwdata buffers go beside the input buffers
for {set bit 0} {$bit < 4} {incr bit} {
    set buffer [[$input(hwdata[$bit]) getFirstOutput] getInst]
    [find_inst ${prefix}_hwdata$bit] setLocation {*}[$buffer getLocation]
}
global_connect

# ---- Hold of the new paths -------------------------------------------------

# Start nets keep their extracted parasitics; new nets are estimated from
# placement until they are routed
set ::clock_tree_built 1
set ::env(DSK_SCAN_FREE) 1
set ::env(DSK_LANE_VIEWS) $views
read_sdc $::env(DSK_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)

proc report_new_paths {} {
    global new_insts
    set endpoints {}
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend endpoints [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay min_max -through $endpoints -group_path_count 16 \
            -format end
    }
}
report_new_paths

# The new registers' scan and data inputs get delay cells where hold at
# either corner has less than 30 ps, and so does the scan input that the
# interrupt register now drives. The margin covers the new nets' wires,
# estimated here from placement: in a trial with 10 ps, the scan input of
# irq_enable[0] had 57 ps at SS estimated and -3.6 ps at sign-off, with
# the gate's clock wire routed. Other start endpoints are left as they
# are: their slack moves only with the new loads on the hclk tree.
source $::env(DSK_FLOW_SCRIPTS)/hold_mend.tcl
hold_mend 30 4 none 30 {u_ahb/irq*}
hold_mend 30 4 none 30 {u_ahb/data_index\[0\]$*/SI}

# ---- Legalize the new cells ------------------------------------------------

foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

set moved 0
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
    } elseif {[dict get $before $name] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved} {
    error "top irq eco: $moved start cells moved"
}
global_connect
utl::info FLW 250 "Top irq eco: [llength $added] cells added"
set new_insts $added
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}
report_new_paths

# ---- Routing ---------------------------------------------------------------

# Only the nets whose pins changed lose their wires; the router keeps the
# rest, though it may still move a neighbour's wire where a new one needs
# the track
# The start cells that abut a new cell are routed again too: in a trial
# the router stopped with DRT-1231 (no access point) at the D pin of an
# output register beside the new cells, on a net that the ECO had not
# touched
set boxes {}
foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - 300}] [expr {[$box yMin] - 300}] \
        [expr {[$box xMax] + 300}] [expr {[$box yMax] + 300}]]
}
set neighbours {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [[$inst getMaster] isFiller]} {
        continue
    }
    set box [$inst getBBox]
    foreach near $boxes {
        lassign $near x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            lappend neighbours $inst
            break
        }
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched_nets [$net getName] $net
        }
    }
}
foreach inst $neighbours {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            dict set touched_nets [$net getName] $net
        }
    }
}
utl::info FLW 252 "Top irq eco: [llength $neighbours] start cells abut the new ones"
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 251 "Top irq eco: [dict size $touched_nets] nets routed again"
set handle [open $out/eco_nets.txt w]
puts $handle [join [lsort [dict keys $touched_nets]] \n]
close $handle
global_route -end_incremental
detailed_route -verbose 1 -output_drc $out/eco_route_drc.rpt -drc_report_iter_step 1
set handle [open $out/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$violations > 0 || ![design_is_routed]} {
    error "top irq eco: $violations routing violations remain, see $out/eco_route_drc.rpt"
}

# ---- Fill ------------------------------------------------------------------

filler_placement [dict keys $fill_masters]
global_connect
check_placement -verbose
write_db $out/6_1_fill.odb
write_sdc $out/6_1_fill.sdc
