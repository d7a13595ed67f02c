{
  "top": "auklet_trial_top",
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
    "rtl/auklet_rlm.v",
    "rtl/trial_top/register_slice.v",
    "rtl/trial_top/scan_pipeline.v",
    "rtl/trial_top/trial_front_end.v",
    "rtl/trial_top/trial_host.v",
    "rtl/trial_top/trial_ring.v",
    "rtl/trial_top/auklet_trial_top.v"
  ],
  "inc": [],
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
    "top": "auklet_trial_top_tb",
    "files": [
      "tb/auklet_rlm_tb_pkg.sv",
      "tb/trial_top/auklet_trial_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=tap +cases=first_window+sample_crossing+timing_zero+long_delay",
      "+test=tap +cases=loop_tracking +seed=3",
      "+test=east +cases=cell_offsets+full_scale",
      "+test=east +cases=timing_zero +seed=2",
      "+test=ring",
      "+test=scan",
      "+test=capture",
      "+test=port_rules",
      "+test=workload"
    ]
  },
  "spec": "doc/integration.rst",
  "model": "model/rlm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_128x64",
    "auklet_rlm"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trial_top/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
