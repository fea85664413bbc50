# ============================================================================
# sram_pins.tcl : a driver of its own at each SRAM address and mask pin
# ============================================================================

# The address and write-mask pins take 0.15 ns of slew at most, and
# repair_design leaves weak repeaters in front of many of them. Each pin
# gets a buf_4 just outside the macro's keep-out, which meets the limit at
# ss.
#
# None of the buffers below is dont_touch, and neither are their nets:
# repair_design stops (RSZ-3006) where it would buffer ahead of a dont_touch
# load, and antenna repair (ODB-0373) where it would add a diode to a
# dont_touch net. Buffer removal is turned off in the flow's settings
# instead, so that timing repair keeps them.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set offset [expr {int(($::env(MACRO_HALO) + 2.0) * $dbu)}]

set count 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(addr[01]|wmask0)\[} [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL"} continue

    # Out from the macro edge nearest the pin, by the keep-out and a little
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list \
      [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $offset}] $y] \
      [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $offset}] $y] \
      [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $offset}]] \
      [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $offset}]]]
    lassign [lindex [lsort -integer -index 0 $distances] 0] distance x y

    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set buffer_name [regsub -all {[/\[\]]} "sram_pin_$name" _]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 \
      -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr count
  }
}
utl::info FLW 980 "$count SRAM address and mask pins get a driver of their own"
global_connect

# Buffers made straight in the database get their supplies here, since no
# global connection rule is stored with it.
set power_net  [$block findNet VPWR]
set ground_net [$block findNet VGND]
proc connect_supplies {buffer power ground} {
  foreach {pin net} [list VPWR $power VPB $power VGND $ground VNB $ground] {
    [$buffer findITerm $pin] connect $net
  }
}

# ----------------------------------------------------------------------------
# SRAM read data
# ----------------------------------------------------------------------------
# A read-data pin may drive 27.6 fF at most, and repair leaves the wire to a
# distant capture register on the pin itself. Each used data output drives
# one buf_2 just outside the keep-out, and the buffer drives the net.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set count 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![regexp {^dout[01]\[} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal]} {
        lappend loads $other
      }
    }
    if {[llength $loads] == 0} continue

    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list \
      [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $offset}] $y] \
      [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $offset}] $y] \
      [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $offset}]] \
      [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $offset}]]]
    lassign [lindex [lsort -integer -index 0 $distances] 0] distance x y

    set name [regsub -all {[/\[\]]} "sram_out_[$inst getName]/[[$iterm getMTerm] getName]" _]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    connect_supplies $buffer $power_net $ground_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
}
utl::info FLW 981 "$count SRAM read-data pins drive a buffer of their own"

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------
# The chains are stitched after the flow buffered its ports, so each scan
# input gets its port buffer here.
set count 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  set first_master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match *__buf_* [$first_master getName]]} continue
  set name [regsub -all {[\[\]]} "[$bterm getName]_buffer" _]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  connect_supplies $buffer $power_net $ground_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + int(5 * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr count
}
utl::info FLW 982 "$count scan inputs get a port buffer"
global_connect
