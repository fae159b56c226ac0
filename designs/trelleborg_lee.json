{
  "top": "trelleborg_lee",
  "files": [
    "rtl/tlee_pkg.sv",
    "rtl/tlee_icg.sv",
    "rtl/tlee_sync.sv",
    "rtl/tlee_ram_256x128.sv",
    "rtl/tlee_ram7_64x256.sv",
    "rtl/tlee_regfile_64x64.sv",
    "rtl/tlee_regfile_128x64.sv",
    "rtl/tlee_sbox.sv",
    "rtl/tlee_mixcolumns.sv",
    "rtl/tlee_round_unit.sv",
    "rtl/tlee_ring.sv",
    "rtl/tlee_gf_mult.sv",
    "rtl/tlee_ghash_lane.sv",
    "rtl/tlee_part.sv",
    "rtl/tlee_ahb.sv",
    "rtl/tlee_cmd_cross.sv",
    "rtl/tlee_status_cross.sv",
    "rtl/tlee_keyload.sv",
    "rtl/tlee_fabric.sv",
    "rtl/tlee_ingress.sv",
    "rtl/tlee_staging.sv",
    "rtl/tlee_packer.sv",
    "rtl/tlee_ctrblk.sv",
    "rtl/tlee_spine.sv",
    "rtl/tlee_final.sv",
    "rtl/tlee_egress.sv",
    "rtl/trelleborg_lee.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "hclk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tlee_tb",
    "files": [
      "tb/tlee_tb_ref.sv",
      "tb/tlee_tb_peer.sv",
      "tb/tlee_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=windows +seed=1",
      "+test=credits +seed=1",
      "+test=resets +seed=1 +verilator+rand+reset+2",
      "+test=ordering +seed=2",
      "+test=crossings +seed=2 +verilator+rand+reset+2",
      "+test=scan +seed=3 +verilator+rand+reset+2",
      "+test=closes +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "tlee_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "sdc/trelleborg_lee_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FIPS 197, Advanced Encryption Standard (AES)",
      "NIST SP 800-38D, Recommendation for Block Cipher Modes of Operation: Galois/Counter Mode (GCM) and GMAC"
    ]
  }
}
