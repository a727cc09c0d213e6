# inari_trg layout settings

# Outline, fixed at RTL freeze (derivation in doc/floorplan.rst)
set die_width 2566.00
set die_height 1603.75
set core_margin 3.78

# SRAM block: west edge of the block, margin below the lower row, gap between
# macros in a row and the least logic row that the pins and capture need
set sram_west 60.0
set sram_south 7.56
set sram_gap 2.4
set logic_row_min 96.0

# Tiles above a band over the SRAM block, with an east band beside them
set tile_west 4.8
set tile_band 48.0
set tile_channel 7.7
set east_band_min 220.0

# Keep-out at the northeast corner
set keepout_size 200.0

# Placement halo around the SRAMs: pin side, other sides. The other sides
# keep 3.3 um, since the kit wants 3.2 um of PWell between the macro's
# buried N layer and another one (NBL.c), 2.2 um to an NWell (NBL.d) and
# 1.8 um between NWells (NW.b1); with 1 um, sign-off's DRC found 437 such
# faults along the upper row's top edge and the block's east edge.
set sram_halo_pins 4.0
set sram_halo 3.3

set min_routing_layer Metal2
set max_routing_layer TopMetal1

set place_density 0.70

# Scan
# The top's eight chains run through the tiles and change clock, so the
# shared stitch is left out and the stitch hooks build them. Chains snake
# through bands of scan_band um, and none may end on a flop named here.
set scan_chains 0
set scan_band 20.0
set scan_tail_exclude {*sync*.meta* u_core_reset.* u_cfg_reset.*}
set buffer_port_cells 1

# SRAM views
# The platform's copy of the SRAM Liberty limits A_DOUT to 6.4e-14 in its unit
# of pF, which no wire meets; the kit's own view gives 0.064 pF. The flow reads
# a run-time copy without that line, and the SDC sets the kit's 64 fF.
file mkdir $build_dir
foreach corner [dict keys $liberty] {
  set views {}
  foreach view [dict get $liberty $corner] {
    if {[string match *${sram}_*.lib $view]} {
      set copy $build_dir/[file tail $view]
      set in [open $view]
      set text [read $in]
      close $in
      set out [open $copy w]
      puts -nonewline $out [regsub -all -line {^\s*max_capacitance\s*:\s*"6.4e-14"\s*;\s*$} $text ""]
      close $out
      set view $copy
    }
    lappend views $view
  }
  dict set liberty $corner $views
}

# Clock tree: clusters of at most eight sinks, the clock pins' fanout limit,
# and skew bounded so the tree spends none of it on timing. The SRAM clock
# pins leave the tree while it is built and are then clocked from a tap
# sram_clock_early ns ahead of the mean register arrival (cts hooks).
set cts_cluster_size 8
set cts_max_skew 0.1
set sram_clock_early 1.0

# Repair margins after the tree. The SRAMs' input hold takes the larger hold
# margin, since the macro view's hold figures leave little room at sign-off.
set setup_margin 0.05
set hold_margin 0.1

# Global routing: capacity off each layer, Metal2 most since the cells' pins
# crowd it
set layer_adjustments {Metal2 0.4 Metal3 0.1 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
