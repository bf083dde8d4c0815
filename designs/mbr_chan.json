{
  "top": "mbr_chan",
  "files": [
    "rtl/mbr_pkg.sv",
    "rtl/mbr_sync.sv",
    "rtl/mbr_reset_sync.sv",
    "rtl/mbr_clock_gate.sv",
    "rtl/mbr_clock_mux.sv",
    "rtl/mbr_crc16.sv",
    "rtl/mbr_rx_fifo.sv",
    "rtl/mbr_rx_assembler.sv",
    "rtl/mbr_req_buffer.sv",
    "rtl/mbr_tx_framer.sv",
    "rtl/mbr_tx_fifo.sv",
    "rtl/mbr_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbr_tb",
    "instance": "dut.u_chan0",
    "files": [
      "models/fakeregfile_128x64.sv",
      "rtl/mbr_sram_128x256.sv",
      "rtl/mbr_ctl_clock.sv",
      "rtl/mbr_regfile.sv",
      "rtl/mbr_status.sv",
      "rtl/mbr_accept.sv",
      "rtl/mbr_issue.sv",
      "rtl/mbr_array_pipe.sv",
      "rtl/mbr_return_queue.sv",
      "rtl/mbr_return.sv",
      "rtl/mbr_top.sv",
      "tb/mbr_tb_pkg.sv",
      "tb/mbr_ref_pkg.sv",
      "tb/mbr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=errors +seed=1",
      "+test=reset_alone +seed=2",
      "+test=reset_min +seed=3",
      "+test=tx_reset,irq_status,discard_irq,discard_clear +seed=4",
      "+test=write_reset +seed=5",
      "+test=handshake_reset +seed=6",
      "+test=conflict_reuse +seed=7",
      "+test=phase +seed=8",
      "+test=slot_phase +seed=9",
      "+test=axil,release_id,irq_enable +seed=10",
      "+test=model +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mbr_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mbr_chan.mk",
    "sdc": [
      "constraints/mbr_chan.func.sdc"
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
