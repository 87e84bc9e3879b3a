{
  "top": "plywood",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/dual_clock_fifo.sv",
    "rtl/register_slice.sv",
    "rtl/input_interface.sv",
    "rtl/output_interface.sv",
    "rtl/status_output.sv",
    "rtl/saturating_adder.sv",
    "rtl/config_registers.sv",
    "rtl/row_sequencer.sv",
    "rtl/scatter_lane.sv",
    "rtl/bank_crossbar.sv",
    "rtl/accumulator_bank.sv",
    "rtl/accumulator.sv",
    "rtl/drain_buffer.sv",
    "rtl/maximum_filter.sv",
    "rtl/restoring_divider.sv",
    "rtl/centroid_unit.sv",
    "rtl/record_packer.sv",
    "rtl/peak_path.sv",
    "rtl/plywood_core.sv",
    "rtl/plywood.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.299, "target_ns": 7.299},
    {"port": "io_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "plywood_tb",
    "files": ["tb/plywood_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=reset",
      "+test=config +seed=3",
      "+test=edges +seed=5",
      "+test=frame_end",
      "+test=dense +seed=4",
      "+test=drain_stall +seed=8",
      "+test=random_a +seed=6",
      "+test=random_b +seed=7",
      "+test=model_cases",
      "+test=late"
    ],
    "defines": ["FUNCTIONAL"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/reference.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "cycles_per_hit", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
