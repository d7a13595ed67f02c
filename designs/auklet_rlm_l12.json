{
  "top": "auklet_rlm",
  "files": [
    "rtl/booth_digits.v",
    "rtl/booth_product.v",
    "rtl/capture_channel.v",
    "rtl/clock_control.v",
    "rtl/clock_controller.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/correlator.v",
    "rtl/delay_tracker.v",
    "rtl/derotator.v",
    "rtl/divider.v",
    "rtl/east_loader.v",
    "rtl/energy_squarer.v",
    "rtl/handshake_rx.v",
    "rtl/handshake_tx.v",
    "rtl/lag_lane.v",
    "rtl/link_state.v",
    "rtl/loop_filter.v",
    "rtl/memory_clock_gate.v",
    "rtl/nco.v",
    "rtl/peak_search.v",
    "rtl/placer.v",
    "rtl/ram_2clk_128x64.v",
    "rtl/ram_sp_128x64.v",
    "rtl/ram_sp_256x64.v",
    "rtl/report_queue.v",
    "rtl/reset_sync.v",
    "rtl/ring_node.v",
    "rtl/ring_registers.v",
    "rtl/sequencer.v",
    "rtl/sine_table.v",
    "rtl/sinr_result.v",
    "rtl/sinr_unit.v",
    "rtl/sync_bit.v",
    "rtl/window_control.v",
    "rtl/window_reader.v",
    "rtl/auklet_rlm.v"
  ],
  "inc": [],
  "defines": {
    "AUKLET_LAG_LANES": 12
  },
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.7143,
      "target_ns": 0.7143
    },
    {
      "port": "clk_smp",
      "period_ns": 1.017253,
      "target_ns": 1.017253
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "auklet_rlm_tb",
    "files": [
      "tb/auklet_rlm_tb_pkg.sv",
      "tb/auklet_rlm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +lag_lanes=12",
      "+test=cases +cases=first_window+timing_zero+cell_offsets",
      "+test=cases +cases=long_delay+full_scale+sample_crossing+missed_run+read_order",
      "+test=cases +cases=late_prediction+loop_tracking",
      "+test=ring",
      "+test=east",
      "+test=reset_dsp",
      "+test=reset_smp",
      "+test=reset_ring",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=backpressure",
      "+test=capture"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rlm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_lag_pass",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
