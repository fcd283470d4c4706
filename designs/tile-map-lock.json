{
  "top": "wsi_tile",
  "files": [
    "build/map-lock/src/rtl/wsi_pkg.sv",
    "build/map-lock/src/rtl/synchronizer.sv",
    "build/map-lock/src/rtl/reset_synchronizer.sv",
    "build/map-lock/src/rtl/clock_gate.sv",
    "build/map-lock/src/rtl/staging_ram.sv",
    "build/map-lock/src/rtl/memory_collar.sv",
    "build/map-lock/src/rtl/staging_buffer.sv",
    "build/map-lock/src/rtl/link_receiver.sv",
    "build/map-lock/src/rtl/crc_checker.sv",
    "build/map-lock/src/rtl/sequence_stamper.sv",
    "build/map-lock/src/rtl/credit_return.sv",
    "build/map-lock/src/rtl/elastic_buffer.sv",
    "build/map-lock/src/rtl/output_station.sv",
    "build/map-lock/src/rtl/slice_registers.sv",
    "build/map-lock/src/rtl/wsi_slice.sv",
    "build/map-lock/src/rtl/register_port.sv",
    "build/map-lock/src/rtl/register_bridge.sv",
    "build/map-lock/src/rtl/bist_controller.sv",
    "build/map-lock/src/rtl/backpressure_merge.sv",
    "build/map-lock/src/rtl/spine_registers.sv",
    "build/map-lock/src/rtl/wsi_spine.sv",
    "build/map-lock/src/rtl/wsi_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_tile",
    "files": [
      "build/map-lock/src/model/wsi_reference.sv",
      "build/map-lock/src/tb/tb_tile.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/overrun/cases.list",
      "tests/cases/overrun/compliant_128.case",
      "tests/cases/overrun/compliant_limit.case",
      "tests/cases/overrun/failing.case",
      "tests/cases/overrun/overrun_clear.case",
      "tests/cases/overrun/overrun_crc.case",
      "tests/cases/overrun/overrun_read.case",
      "tests/cases/overrun/overrun_status_read.case",
      "tests/cases/overrun/status_core_reset.case",
      "tests/cases/overrun/status_other_bits.case",
      "tests/cases/overrun/status_write_one.case",
      "tests/cases/overrun/status_write_zero.case"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=crc +seed=2",
      "+test=backpressure +seed=3",
      "+test=groups +seed=4",
      "+test=registers +seed=5",
      "+test=core_reset +seed=6",
      "+test=cfg_reset +seed=7",
      "+test=memory_test +seed=8",
      "+test=random +seed=9",
      "+test=macro_faults +seed=11 +macro_fault=*,coupling_rise,64,31,1+*g_slice[2]*column[3]*,stuck1,17,5,2+*g_slice[5]*column[1]*,coupling_rise,40,62,3+*g_slice[5]*column[4]*,stuck0,127,0,3+*g_slice[7]*column[2]*,coupling_fall,126,9,4",
      "+test=overrun +seed=31 +cases=tests/cases/overrun/cases.list",
      "+test=map_lock +seed=42"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/map-lock/src/model/wsi_reference.sv",
  "macros": [
    "wsi_slice",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wsi_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
