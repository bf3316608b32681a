# Pin edges by port prefix, following the data flow: detector in from the west, buffer manager out to
# the east, clocks, resets, ring and test pins at the south centre

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Detector port, west edge, list bits in order
set_io_pin_constraint -region left:* -group -order \
  -pin_names [concat det_valid det_ready det_first det_last [bus_bits det_list 120]]

# Buffer-manager port, east edge
set_io_pin_constraint -region right:* -group -order \
  -pin_names [concat bm_valid bm_ready bm_last [bus_bits bm_data 64]]

# South centre, below the ring node and the BIST registers
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set south_pins [concat clk rst_n ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 8] \
  ring_out_valid [bus_bits ring_out_data 8] test_mode scan_en [bus_bits scan_in 16] [bus_bits scan_out 16]]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle - 40}] [expr {$middle + 40}]] \
  -pin_names $south_pins

# Pins go in now, so that placement starts from them
place_pins -hor_layers M4 -ver_layers M5
