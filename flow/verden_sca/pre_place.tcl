# Sourced before the flow buffers the ports for global placement.
set block [ord::get_db_block]

# SCAN ENABLE
# The rebuffer of timing-driven placement aborts on the scan_en net, which
# reaches some 8,400 pins across the die (RSZ-2008, "wire step options
# empty"). The port therefore gets its buffer here, at the pin inside the
# core, and the buffer and both its nets are kept out of buffer removal, port
# buffering and repair until place.tcl releases them. The port must not be
# left unbuffered instead, because global placement then diverges on the net.
# Functional timing holds scan_en low, so the placement loses no path by it.
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set buffered [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$port_net getITerms] {
  set load [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  [$load findITerm $pin] connect $buffered
}

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_en_buffer]
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $buffered
set pin [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [[$buffer getMaster] getHeight]))}]
$buffer setLocation [$core xMin] $y
$buffer setPlacementStatus PLACED

set_dont_touch [get_nets {scan_en scan_en_buffered}]
set_dont_touch [get_cells scan_en_buffer]
