# ============================================================================
# place_picture.tcl    Layout picture of the placed chip
# ============================================================================

read_db $::env(PLACE_ODB)

# Only registers and wrapped cells keep their unit's name after flat synthesis,
# so the highlights show where each unit's registers lie and the gates between
# them stay grey. The die is about 2.5 mm on a side, and 2.5 um a pixel gives a
# picture of about 1000 pixels.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Banks and their channels
  select -type Inst -name {u_core.u_accumulator.gen_bank*} -highlight 0

  # Lanes and crossbar
  select -type Inst -name {u_core.u_accumulator.u_lane*} -highlight 1
  select -type Inst -name {u_core.u_accumulator.u_crossbar*} -highlight 1

  # Sequencer and configuration
  select -type Inst -name {u_core.u_accumulator.u_sequencer*} -highlight 2
  select -type Inst -name {u_core.u_accumulator.u_config*} -highlight 2

  # Filter, centroid and packer
  select -type Inst -name {u_core.u_peak_path*} -highlight 3

  # Port registers
  select -type Inst -name {u_core.u_input*} -highlight 4
  select -type Inst -name {u_core.u_output*} -highlight 4

  # FIFOs
  select -type Inst -name {u_core.u_hit_fifo*} -highlight 5
  select -type Inst -name {u_core.u_peak_fifo*} -highlight 5

  save_image -resolution 2.5 $::env(PICTURE)
} false
