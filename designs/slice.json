{
  "top": "wsi_slice",
  "files": [
    "rtl/wsi_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/staging_ram.sv",
    "rtl/memory_collar.sv",
    "rtl/staging_buffer.sv",
    "rtl/link_receiver.sv",
    "rtl/crc_checker.sv",
    "rtl/sequence_stamper.sv",
    "rtl/credit_return.sv",
    "rtl/elastic_buffer.sv",
    "rtl/output_station.sv",
    "rtl/slice_registers.sv",
    "rtl/wsi_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tb_tile",
    "files": [
      "rtl/synchronizer.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/register_port.sv",
      "rtl/register_bridge.sv",
      "rtl/bist_controller.sv",
      "rtl/backpressure_merge.sv",
      "rtl/spine_registers.sv",
      "rtl/wsi_spine.sv",
      "rtl/wsi_tile.sv",
      "model/wsi_reference.sv",
      "tb/tb_tile.sv"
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
    "instance": "dut.g_slice[0].u_slice",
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
      "+test=random +seed=10",
      "+test=macro_faults +seed=11 +macro_fault=*,coupling_rise,64,31,1+*g_slice[2]*column[3]*,stuck1,17,5,2+*g_slice[5]*column[1]*,coupling_rise,40,62,3+*g_slice[5]*column[4]*,stuck0,127,0,3+*g_slice[7]*column[2]*,coupling_fall,126,9,4",
      "+test=overrun +seed=31 +cases=tests/cases/overrun/cases.list"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wsi_reference.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wsi_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
