Global route 4: repair on global route parasitics
=================================================

The tree of run cts-6 (the chain of commit 96eff07 on placement 12, hold repaired with both corners
loaded, six threads) ended with these estimates (placement parasitics, one corner a session)::

  func     slow  setup -0.656 ns  (TNS -2.80)     fast  hold  0.002 ns
  capture  slow  setup -0.341 ns  (TNS -1.90)     fast  hold -0.109 ns (TNS -0.65)
  shift    slow  setup  5.807 ns                  fast  hold  0.050 ns
  mbist    slow  setup -0.656 ns                  fast  hold  0.002 ns

Global routing of that database converged with no overflow (Metal2 9.8%, Metal3 10.9%, Metal4 4.7%,
Metal5 3.7% of the resources used), and the slots carry the channel nets. On the global route's parasitics
the functional mode read -3.74 ns (TNS -567 ns), against -0.66 ns estimated after the tree. The worst
paths::

  u_core.u_bank2.u_sram/A_MEN                        -2.61   from bank 5's hold synchronizer across the
                                                             band: sdfrbpq_1 driving 0.26 pF, then a
                                                             nor2_1 driving 0.29 pF with 3.9 ns of slew
  g_bank[1].u_channel.bank_addr[4]/D                 -2.10   directory pipeline to the channel
  u_core.u_egress.eg_data[10]/D                      -3.72   eg_ready, see below

The eg_ready figure comes from a session with both corners loaded, where the capture clock ``clk_div2``
got the fast corner's latency (3.04 ns) against the slow launch of the forwarded ``eg_clk`` (10.44 ns at
its pin). With one corner loaded the same path has about 3 ns to spare. The same mixing gave the egress
outputs -1.34 ns of setup in that session.

The first try repaired in the post-route hook, after the guides had been written, and ``repair_design``
stopped there with EST-0104 (inconsistent parasitics state). The flow's own repair on the global route's
parasitics (``SKIP_INCREMENTAL_REPAIR = 0``) now runs ahead of the guides, and the hook only reports.
That repair runs with both corners loaded, so it also sees the mixed ``clk_div2`` latencies above.
