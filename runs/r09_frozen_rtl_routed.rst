r09: frozen RTL to GDS with the designed clock tree
===================================================

RTL freeze (commit 255c48d) on the corridor floorplan, the sized power grid, the designed ``clk`` trunk with taps
driven from it, Metal5 derated 0.05 in global route, and two antenna rounds aiming 30% under the ratio. Built with
``make gds BUILD=build/r09``; the stage scripts are those of commit 0d35fd8. Stage times on the build machine:

.. code-block:: text

   synth 164 s  floorplan 16 s  scan 4 s  pdn 19 s  global_place 658 s  place 317 s  stitch 98 s
   cts 406 s  global_route 402 s  route 5,059 s (detailed route 2,713 s, two antenna rounds 2,171 s,
   fill 29 s, write 8 s, extraction 70 s)  gds 20 s

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow (WNS, TNS)
     - hold slow / fast
     - ``clk`` insertion, spread
     - notes
   * - placement (ideal clock)
     - +0.010 ns, 0
     - -
     - -
     - 57.60% of the core
   * - clock tree (placement parasitics)
     - +0.011 ns, 0
     - +0.139 / +0.032 ns
     - 2.332 to 2.669 ns, 0.336 ns
     - ``check-clock`` PASS
   * - global route
     - -0.708 ns, -8.907 ns
     - +0.044 / -0.018 ns
     - 1.817 to 2.601 ns, 0.784 ns
     - no overflow; Metal2 56%, Metal3 55%, Metal4 22%, Metal5 18%
   * - detailed route, extracted
     - -0.761 ns, -3.174 ns
     - +0.016 / -0.025 ns
     - 1.170 to 2.198 ns, 1.028 ns
     - 0 routing violations; one antenna net left (ratio 325 against 200)

Worst setup endpoints after extraction (slow corner, ``func``, from ``slack_route.tsv``):

.. code-block:: text

   u_sample_buffer.u_sram2.u_macro/A_WEN       -0.761   arrival 9.794
   u_sample_buffer.slot_q[2]/D                 -0.283
   u_sample_buffer.run_q[8]/D                  -0.279
   u_scheduler.match_q[64]/D                   -0.153
   14 endpoints below zero

Sign-off's timing run on this database (its own extraction, 5% OCV, each mode and corner alone) reads worse than the
flow, partly because 3,614 clock nets of the trunk carry no parasitics (their names clash with their buffers'):

.. code-block:: text

   setup/func/slow   -1.2775 ns  u_sample_buffer.ring_q[0]/Q to u_sample_buffer.u_sram2.u_macro/A_WEN
                     launch clock at 1.678 ns, data arrival 10.3005 ns, required 9.0230 ns; 92 of 23,855 miss
   hold/func/fast    -0.0241 ns  s_axi_araddr[8] to u_regs.read_addr_q[8]/D; 10 of 23,841 miss
   hold/shift/slow   -0.2420 ns  scan_in[1] to u_regs.core_held_q/SCD; 3 of 23,829 miss
   setup/shift       met at every corner
   electrical        42 slew, 37 capacitance and 1 fanout misses (worst SB2 A_DIN[43] slew 1.102 ns, at most 0.595)

Diagnosis. The clock tree is balanced on the placement estimate of clock wires, 2.49 ohm/um, but the long trunk and
channel lines are routed on Metal4 and Metal5 at about 0.65 ohm/um. After routing, sinks far down the trunk gain
more than the near ones, whose pad buffers still hold them late: SB2's clock pin arrives at 1.303 ns while the
sample buffer's write-enable logic launches at about 2.2 ns, which sets the worst path. Insertion is well inside
3.0 ns, but the spread (1.028 ns) misses the 0.6 ns target. The next run balances the taps on wire parasitics that
match the routed layers (the per-layer RC fit, or a clock estimate on Metal4), and repeats the balance after global
route as an ECO step before detailed routing.

The antenna loop left one net (``_013951_``, a Metal2 ratio of 325) after its second round; each round of repair
and rerouting took about 18 minutes.

Not run on this GDS in the session: DRC, LVS, gate-level simulation, power and IR drop. On the r07 GDS sign-off's
LVS passed (5,137 s, SRAMs as black boxes), and its DRC had run over 100 minutes without finishing.
