# ============================================================================
# bad_floorplan.tcl
# Builds a small database that breaks every floorplan rule
# ============================================================================

# Writes $::env(BAD_CASE_DIR)/bad_floorplan.odb from a four-cell netlist:
# pins on the wrong edges and layers, an SRAM turned so its pins face east
# with no keep-out, a cell in its halo, no supply pins and no scan chains.

set platform $::env(FLOW_HOME)/platforms/asap7
set folder   $::env(BAD_CASE_DIR)
file mkdir $folder

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set netlist [open $folder/bad_floorplan.v w]
puts $netlist {
module bad_floorplan (clk, scan_en, pix_req_valid, tex_req_valid, scan_in, scan_out);
  input clk;
  input scan_en;
  input pix_req_valid;
  output tex_req_valid;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire q;
  SDFHx1_ASAP7_75t_R flop (.CLK(clk), .D(pix_req_valid), .SE(scan_en), .SI(q), .QN(q));
  INVx1_ASAP7_75t_R inverter (.A(q), .Y(tex_req_valid));
  fakeregfile_128x64 ram (.rclk(clk), .wclk(clk));
endmodule
}
close $netlist

read_verilog $folder/bad_floorplan.v
link_design bad_floorplan

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

initialize_floorplan -die_area {0 0 40.32 58.32} -core_area {2.16 2.16 38.16 56.16} \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SRAM mirrored about the y axis, so its pins face east, and no blockage.
place_macro -macro_name ram -location {20.0 12.0} -orientation MY -exact

# A cell 0.8 um west of the SRAM, inside its halo.
set block [ord::get_db_block]
[$block findInst inverter] setLocation 19200 20000
[$block findInst inverter] setPlacementStatus PLACED
[$block findInst flop] setLocation 5000 5000
[$block findInst flop] setPlacementStatus PLACED

# pix_req_valid belongs west and tex_req_valid east on M4 or M6.
place_pin -pin_name pix_req_valid -layer M4 -location {40.2 30.0} -pin_size {0.24 0.024}
place_pin -pin_name tex_req_valid -layer M5 -location {0.12 20.0} -pin_size {0.024 0.24}
place_pin -pin_name clk -layer M5 -location {20.0 58.2} -pin_size {0.024 0.24}

write_db $folder/bad_floorplan.odb
