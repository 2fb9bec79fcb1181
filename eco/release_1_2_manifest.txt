design: vta
release: 1.2
commit: a93533c423e222ec46a8ad56f3a7b4c1af7bf3b1 (dirty)
changed: M runs/signoff.csv
sign-off run: /var/cache/frogfish-vta/rel12/signoff/vta-eco
verdict: SIGNOFF PASS
setup_slack_ns: 0.065928
hold_slack_ns: 0.008218

file                   view          mode   corner sha256
vta.gds                gds           -      -      cccd9d4d02efe493fa49002537140d7d929f9a7b04533af244f1e85b6aad4a5e
vta.lef                lef           -      -      c5dcff50715882cc02f61f31ebcc75baa221aa93ed334b70c16d52f734c2f648
vta_slow.lib           liberty       func   slow   45523e35340a076b72068d47a730ea6ff69dc4edd622ebabd9ad856456ff4e25
vta_fast.lib           liberty       func   fast   7471321c0f9938fe6aa96849449d03ea502fc60fced3b3b87f7bc48118bfb908
vta.v                  netlist       -      -      72f11caf42dc9ce52dcca01d11b01d80f5b2f738e824b795793c236326a200ae
vta_slow.spef          spef          -      slow   8b1f92fc6cefb7e8bbcb6a73a7ede943bc9f22fdc34fe353d68f902c701d52a2
vta_fast.spef          spef          -      fast   8b1f92fc6cefb7e8bbcb6a73a7ede943bc9f22fdc34fe353d68f902c701d52a2
vta_func.sdc           sdc           func   -      45a0e0e45a4196b8514e69fe76f617df3206f16b25394f129e5cea1e26ed6aa8
vta_shift.sdc          sdc           shift  -      2e2b0255b311c771b1d02634d5465af07fbb5ec38c857946477c3097acbe4c2c
vta_capture.sdc        sdc           capture -      f83f8d702e704dbf0f51a62c6fae9f084a7710e6aa0485a3255e1a3101c532e8
grade.tcl              grade         -      -      97165eae7fe744910d1b40b256b66dd6056bca9d077664ff0677c2203b59fe3d
write_grade.tcl        grade_script  -      -      aea8a0d5560b5ce0e8e10b009e14218262e3dcc27a593f652855abf25342a9a1
vta_clock_layers.rpt   clock_layers  -      -      732af8a4238e68dda7450f2d312ae357ab30a0040a3e8fdd0a056871022f4045
vta_scan_chains.txt    scan_chains   shift  -      05d417ec0314b261ba955791dd2d608017212e56b4fac21ad8477557cdf36450
