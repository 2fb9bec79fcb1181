design: vta
release: 1.1
commit: 0c14e7c769810fe377d06f7b05bd06ef98e237e8 (dirty)
changed: M runs/signoff.csv
sign-off run: /var/cache/frogfish-vta/rel11/signoff/vta
verdict: SIGNOFF PASS
setup_slack_ns: 0.06593
hold_slack_ns: 0.008429

file                   view          mode   corner sha256
vta.gds                gds           -      -      3cb8f58e3e083027c926c72d39b3ec436f9f2ed1695e6da30075d65ec57fa4d7
vta.lef                lef           -      -      c5dcff50715882cc02f61f31ebcc75baa221aa93ed334b70c16d52f734c2f648
vta_slow.lib           liberty       func   slow   7ccdd9a46dcfcf620f7af3ff893a970e58916d25485bed04e56bb031cd82ebd6
vta_fast.lib           liberty       func   fast   27acd5d60931c5f5c62220183ad1f54a09ea11bc9e97d7dcd1a3b9f4454e48a8
vta.v                  netlist       -      -      ec8b46b09e6b26d23b52e17e33a648991fd2193e9190f507b4e0d3b8b6f9f7cd
vta_slow.spef          spef          -      slow   2b5a61d51b156a8094381fdad9129b750a8ff7778e36a1e808834566bb96d0bc
vta_fast.spef          spef          -      fast   2b5a61d51b156a8094381fdad9129b750a8ff7778e36a1e808834566bb96d0bc
vta_func.sdc           sdc           func   -      1a0563d817a9107f89ba8119ec7e36b151db0a6af165e5a899dafaebee2e476f
vta_shift.sdc          sdc           shift  -      077fc37f4c510bc706575d049e103d02ceb9a062e6309c24d50f75b3b3b334b1
vta_capture.sdc        sdc           capture -      0afea1298c5a1c6d814e8c6e5cc5ae87426b072cdbdc308c0ecf571b6b330866
grade.tcl              grade         -      -      97165eae7fe744910d1b40b256b66dd6056bca9d077664ff0677c2203b59fe3d
write_grade.tcl        grade_script  -      -      aea8a0d5560b5ce0e8e10b009e14218262e3dcc27a593f652855abf25342a9a1
vta_clock_layers.rpt   clock_layers  -      -      7fa98eac885cfa9d2ad04ad14f35510ec65b205c1d672ea84a3c1bc42ac67212
vta_scan_chains.txt    scan_chains   shift  -      092532ca64aa686d105f52ca475c48ab64e399aafcd153732a2123fc8f064c1c
