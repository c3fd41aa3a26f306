che integration notes
=====================

``che`` is a hard block of 2,796.00 x 1,882.44 um that the chip places beside the second bank. Samples from the
antenna front end arrive on its west edge, and taps leave for the equalizers from its east edge. The clock, reset,
configuration and test pins are on the south edge. Signals stay on Metal1 to Metal5 inside the block, its supply
pins are TopMetal1 straps over the full height, and TopMetal2 belongs to the chip. Ports, registers and reset
behaviour are specified in che interface (``doc/interface.rst``), and the floorplan behind the pin map is in the
plan (``doc/plan.rst``, section Floorplan).

Figures name the run that made them. Release 1.2 is release 1.1's block changed by the tap rounding ECO, signed off
in run r15 (record ``runs/r15_eco1_tap_rounding.rst``) and again, with release 1.1, by one ``make signoff`` in run
r16 (``runs/r16_make_signoff.rst``), which gave the same figures and the same layout byte for byte; what it changes for the chip is in section Release 1.2: tap
rounding, and everything else below holds for both releases. Release 1.1 comes from run r14 (record
``runs/r14_rc_arrival_fit.rst``), which rebuilt the frozen RTL with new pre-route RC values and stage margins and
nothing else changed; run r15 rebuilt it again with the same figures. The views, the
sign-off status and the open items below are r14's. The pin map, clock, power and scan figures come from run r13
(record ``runs/r13_closure_signoff.rst``), most of them from the database that its ECO wrote
(``build/che/8_eco.odb``), and were not read again on r14 unless the text says so.

Pin map
-------

The die is 2,796.00 x 1,882.44 um with its origin at the southwest corner, and the core is inset 20.16 um on the
west and east and 22.68 um on the south and north for the pins. ``flow/pins.tcl`` fixes ``clk`` and ``rst_n`` and
gives every other interface a region of its edge, found from the SRAM positions. The pins are spread inside their
region by the pin placer, so their order within a region can change from run to run while the regions hold.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 20 22

   * - interface
     - ports
     - edge, layer
     - region (um)
     - run r13 (um)
   * - core clock and reset
     - ``clk``, ``rst_n``
     - south, Metal2
     - fixed
     - ``clk`` x 20.16, ``rst_n`` x 30.24
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south, Metal2
     - x 60.00 to 1,026.56
     - x 60.48 to 75.84, ``test_mode`` x 1,026.24
   * - configuration
     - ``s_axi_aclken``, ``s_axi_aresetn``, ``s_axi_*``, ``irq``
     - south, Metal2
     - x 1,066.56 to 1,866.56
     - x 1,066.56 to 1,584.00, ``s_axi_aclken`` x 1,465.92
   * - samples
     - ``clk_sample``, ``rst_sample_n``, ``sample_valid``, ``sample_frame``, ``sample_data[15:0]``
     - west, Metal3
     - y 20.00 to 627.48
     - y 415.38 to 565.74, ``clk_sample`` y 565.74
   * - taps
     - ``tap_data[63:0]``, ``tap_valid``, ``tap_last``, ``tap_ready``
     - east, Metal3
     - y 1,029.16 to 1,131.56 (channel C2)
     - y 1,029.42 to 1,131.06
   * - supplies
     - ``VDD``, ``VSS``
     - TopMetal1
     - full height
     - see Power

The test region ends 40 um short of the SRAM columns, and the configuration region starts at their west edge. The
sample region is the lower third of the west edge. The north edge has no signal pin. Signal pins are 0.20 x 0.72 um
(``clk`` and ``rst_n`` 0.30 x 1.00 um) at two tracks' spacing or more, with none within 10 um of a corner. In all,
run r13 has 143 signal pins on the south edge, 20 on the west and 67 on the east.

Clocks
------

``clk`` enters on Metal2 at the south edge, 20.16 um from the southwest corner, from the clock generator by the
antenna front end. A buffered trunk runs from the pin along the south band and up the logic column, with a line
along each SRAM channel. Registers hang on it in groups of at most eight per tap, and each SRAM clock pin has a tap
of its own. No branch runs back towards the pin, which keeps the far SRAM rows within the insertion limit.

.. list-table::
   :header-rows: 1

   * - ``clk`` at the slow corner, run r13
     - value
     - limit (specification)
   * - sinks, SRAM clock pins among them
     - 10,914, 10
     -
   * - insertion delay, earliest to latest sink
     - 1.712 to 2.218 ns
     - at most 3.0 ns
   * - skew
     - 0.506 ns
     - at most 0.6 ns
   * - SRAM clock pins
     - 1.844 to 2.180 ns
     -
   * - mean arrival at the registers, which the port budgets count from
     - 1.816 ns
     -

The insertion figures are from ``make check-clock`` on the final database with its extraction at the slow corner's
capacitance (``eco2_after_slow.spef``). The mean arrival is sign-off's figure, and sign-off's port reference
(``mean_clock_arrival``) gives the same 1.816 ns on that database and those parasitics.

The chip balances ``clk`` to the second bank and the equalizers against these figures. The port budgets count from
the clock at the block's registers, so a chip register on a tap or AXI path meets its budget only when it is
clocked at that time as well. An earlier or later chip clock comes out of the budget. The block's own port
registers on ``clk`` lie within 0.222 ns of the mean at the slow corner (sign-off's port skew on run r13, at most
0.5 ns).

``clk_sample`` (30.72 MHz, 32.55 ns) enters on Metal3 at the west edge and is asynchronous to ``clk``. It has its
own small tree in the southwest, which clocks the sample port registers, the packer and the write side of the
crossing FIFO. Its mean arrival at the registers is 0.963 ns at the slow corner (run r13, read as for ``clk``). The
project's clock check measures ``clk`` only.

AXI clocking
~~~~~~~~~~~~

The AXI clock (58.75 MHz) is ``clk`` divided by two at the chip's clock generator, and the block never receives it.
It receives the divider's phase as ``s_axi_aclken``, which the generator drives high in the core cycle before the
one that ends on an AXI rising edge (che interface, section AXI4-Lite slave). The slave registers the enable at its
pin, and its registers load only in the cycles that end on AXI edges. The AXI ports are therefore timed on ``clk``
over the AXI period, with a two-cycle setup and one-cycle hold multicycle, which leaves 17.02 - 7.0 - 0.26 =
9.76 ns inside the block. ``s_axi_aclken`` itself is timed on every core edge into its one flop, which leaves
8.51 - 7.0 - 0.26 = 1.25 ns. The constraints therefore assume that the AXI clock's rising edges coincide with
``clk`` rising edges at the interconnect, with its latency balanced like ``clk`` above. ``s_axi_aresetn`` is
synchronous to the AXI clock and is timed like the other AXI inputs.

Port budgets
------------

The budgets are the external delays of ``flow/che_func.sdc``, ``flow/che_shift.sdc`` and ``flow/che_common.sdc``.
Every input is driven by sg13g2_buf_4 and every output loads 15 fF. Uncertainty is 0.26 ns for setup and 0.05 ns
for hold, with 5% derate on cell and net delays both ways. Each delay refers to the clock pin of the register whose
arrival lies nearest the mean (sign-off's port reference, read by ``flow/che_common.sdc``).

.. list-table::
   :header-rows: 1
   :widths: 18 32 10 14 26

   * - interface
     - ports
     - clock
     - delay max / min (ns)
     - timing
   * - samples
     - ``sample_valid``, ``sample_frame``, ``sample_data[15:0]``
     - ``clk_sample``
     - in 14.6 / 0
     - single cycle
   * - configuration
     - AXI inputs with ``s_axi_aresetn``
     - ``clk``
     - in 7.0 / 0
     - two-cycle setup, one-cycle hold
   * - configuration
     - AXI outputs, ``irq``
     - ``clk``
     - out 7.0 / 0
     - two-cycle setup, one-cycle hold
   * - AXI phase
     - ``s_axi_aclken``
     - ``clk``
     - in 7.0 / 0
     - every core edge
   * - taps
     - ``tap_ready``
     - ``clk``
     - in 3.8 / 0
     - every core edge
   * - taps
     - ``tap_valid``, ``tap_last``, ``tap_data[63:0]``
     - ``clk``
     - out 3.8 / 0
     - every core edge
   * - scan in ``func``
     - ``scan_in``, ``scan_out`` (chains 0 to 6 on ``clk``, 7 on ``clk_sample``)
     - chain's
     - in and out 4.0 / 0
     - no capture from ``scan_in`` while ``scan_en`` is low
   * - scan in ``shift``
     - ``scan_in``, ``scan_out``
     - chain's, 40 ns
     - in and out 16.0 / 0
     - every shift edge
   * - resets
     - ``rst_n``, ``rst_sample_n``
     - none
     - -
     - 8.51 ns from the pin at most in ``func``, no hold check, held high in ``shift``

In ``shift`` the functional inputs and outputs are not timed, and both resets are held high by case analysis (see
Scan). ``scan_en`` and ``test_mode`` are held by case analysis in both modes (low in ``func``, high in ``shift``),
so neither mode times a change of them.

Reset sequence
--------------

``rst_n`` (core) and ``rst_sample_n`` (sample side) are asserted asynchronously and released through reset
synchronizers in their own clock domains. They have no minimum length in clock cycles, and a low pulse of 1 ns or
more starts the whole sequence. ``clk``, ``clk_sample`` and ``s_axi_aclken`` must keep running while a reset is
asserted, because the synchronizers need them. ``s_axi_aresetn`` clears only the AXI slave's channel state. After
``rst_n`` the AXI slave lowers its ready signals on an AXI edge before the core reset acts and raises them on the
first AXI edge after the core leaves reset. In ``test_mode`` every synchronizer passes its reset input straight
through, so a reset pin then clears the flops behind it at once. What each reset alone does and the edge-by-edge
sequence are in che interface, sections Resets and Reset sequence.

Power
-----

The grid has Metal1 rails, Metal5 straps over the SRAMs only, and TopMetal1 straps 4 um wide over the full die
height, which are the supply pins:

- ``VSS`` straps centred at x = 45.16 + 200k um and ``VDD`` straps at x = 145.16 + 200k um (k = 0 to 13), 14 of
  each (``flow/pdn.tcl``). The pin shapes cover each strap and its ends at the south and north edges.
- Four short ``VSS`` shapes (4 um wide, 23 to 31 um long) at x = 1,921.22 um, in the corridor between the SRAM
  columns, belong to the ``VSS`` pin too. They land via stacks on the rails there, and no assumed chip strap
  crosses them.

We assume the chip's TopMetal2 straps run east to west with one ``VDD`` and one ``VSS`` strap every 100 um, the
``VDD`` straps centred 25 + 100k um and the ``VSS`` straps 75 + 100k um above the block's south edge (k = 0 to
18). The block is
fed where they cross its TopMetal1 straps, 19 chip straps of each net over 14 block straps, which gives 266 feed
points a rail. ``flow/power_sources.py`` writes them from the grid database at every grid build, and sign-off's IR
analysis feeds the grid there. A chip grid on other positions needs the offsets in ``flow/power_sources.py``
changed and the IR analysis run again.

.. list-table::
   :header-rows: 1

   * - figure, run r13
     - value
   * - power, workload run, typical corner
     - 74.66 mW (clock 24.40 mW)
   * - static drop in the block, ``VSS``
     - 0.170% (2.04 mV)
   * - static drop in the block, ``VDD``
     - 0.133% (1.60 mV)
   * - left to the chip within the specification's 3%, ``VSS`` / ``VDD``
     - 2.830% / 2.867%

The block's drops are measured from the feed points down, so the chip's own drop to the crossings adds to them.

The block has no decoupling cells. Its fill is ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, because decap cells
placed as filler after detailed routing break the kit's Metal1 spacing rule and no stage places decap before
routing. Decoupling for the block's supply must come from the chip, outside the block's outline.

Routing layers and keep-outs
----------------------------

The abstract obstructs Metal1 to Metal5 over the whole outline. ``flow/views.tcl`` writes it with
``-bloat_occupied_layers`` and takes the TopMetal1 obstruction out again to leave the straps open (checked on run
r13's ``che.lef``: one obstruction of 2,796.00 x 1,882.44 um on each of Metal1 to Metal5, none on TopMetal1). The
block has nothing on TopMetal1 but its supply straps and the four short ``VSS`` shapes, and the abstract carries
all of them as ``VDD`` and ``VSS`` pin shapes. Over the block the chip therefore has TopMetal2, which carries its
supply straps and any wires that cross the block, and TopMetal1 between the block's straps, where a chip wire keeps
its spacing to those pin shapes. Around the block every layer is the chip's. Signal pins are reached from outside
the outline on Metal2 at the south edge and on Metal3 at the west and east edges, and the supply pins through
TopVia2 from the chip's straps.

.. list-table::
   :header-rows: 1

   * - keep-out
     - where
     - held by
   * - chip cells and wires on Metal1 to Metal5
     - the whole outline
     - the abstract's obstructions
   * - chip wires on TopMetal1
     - the block's straps and the four short ``VSS`` shapes
     - the abstract's ``VDD`` and ``VSS`` pin shapes
   * - cells of the block
     - the pin band, 20.16 um west and east and 22.68 um south and north
     - core area of ``flow/floorplan.tcl``
   * - cells of the block
     - 20 um halo round every SRAM, and the 140 um corridor between the SRAM columns beside the SRAM rows
     - ``make check-floorplan``

Scan
----

Every flop is a scan flop (sg13g2_sdfrbpq_1). Eight chains are stitched by location after placement
(``flow/scan_stitch.tcl``): chains 0 to 6 take the ``clk`` flops in seven strips of equal count from west to east,
and chain 7 takes the ``clk_sample`` flops. No chain changes clock, so there are no lockup latches. ``scan_in`` and
``scan_out`` are buffered at their pins, and no chain ends on the first stage of a synchronizer. The order of every
chain is written to ``build/che/scan_chains.tsv`` with the build.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, run r13
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - ``clk``
     - 1,557
     - 69.12
     - 67.20
   * - 1
     - ``clk``
     - 1,558
     - 70.08
     - 62.40
   * - 2
     - ``clk``
     - 1,558
     - 71.04
     - 64.32
   * - 3
     - ``clk``
     - 1,557
     - 72.00
     - 61.44
   * - 4
     - ``clk``
     - 1,558
     - 72.96
     - 65.28
   * - 5
     - ``clk``
     - 1,558
     - 73.92
     - 66.24
   * - 6
     - ``clk``
     - 1,558
     - 74.88
     - 60.48
   * - 7
     - ``clk_sample``
     - 612
     - 75.84
     - 63.36
   * - all
     -
     - 11,516
     -
     -

Shift runs with ``scan_en`` and ``test_mode`` high and both clocks at 40 ns (25 MHz), chains 0 to 6 on ``clk`` and
chain 7 on ``clk_sample``. The tester must hold ``rst_n`` and ``rst_sample_n`` high while the chains shift.
``flow/che_shift.sdc`` holds both inactive by case analysis, so ``shift`` times no reset path, and recovery and
removal are timed in ``func`` only, where the resets pass through the synchronizers. ``make check-scan`` shifts a
128-bit pattern through every chain of the final database in simulation and passed on run r13.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/che/views/``. They are build outputs and are
never committed.

.. list-table::
   :header-rows: 1
   :widths: 18 34 20 28

   * - view
     - file
     - corner or mode
     - written by
   * - layout
     - ``che.gds``
     -
     - copy of ``build/che/8_eco.gds``
   * - abstract
     - ``che.lef``
     -
     - ``flow/views.tcl``
   * - netlist
     - ``che.v``, ``che.pg.v`` (with supply pins), both without fill cells
     -
     - ``flow/views.tcl``
   * - timing model
     - ``che_slow_1p08V_125C.lib``, ``che_typ_1p20V_25C.lib``, ``che_fast_1p32V_m40C.lib``
     - slow, typ, fast in ``func``
     - ``flow/views_corner.tcl``
   * - parasitics
     - ``che_slow_1p08V_125C.spef``, ``che_typ_1p20V_25C.spef``, ``che_fast_1p32V_m40C.spef``
     - slow, typ, fast
     - ``flow/views_corner.tcl``
   * - constraints
     - ``che_func.sdc``, ``che_shift.sdc``
     - ``func``, ``shift``
     - ``flow/views_mode.tcl``

Each corner is written in a session of its own. The fast views pair the cells' fast_1p32V_m40C view with the SRAMs'
fast_1p32V_m55C view, and the parasitics carry sign-off's capacitance factor of each corner (the flow set-up,
``doc/flow.rst``, section Extraction).

The timing models are written without the ports' driving cell, to avoid counting it twice, so they take every
input with a sharp edge. The chip must apply its own drivers' transitions at the block's inputs. Against
sign-off's sg13g2_buf_4 drivers the model was up to about 50 ps off at the inputs on ``clk_sample`` at the slow
corner (measured on run r12's views).

Run r14 built the views with ``make views-check`` from its final database: ``che.lef`` of 2,796 x 1,882.44 um with
232 pins and blockages on Metal1 to Metal5 only, the timing models and parasitics at slow, typ and fast, the SDC of
each mode, both netlists and the GDS. The read-back links the abstract and the timing model of each corner as the
one instance of a small top and compares 18 port figures (setup and hold at inputs, clock to output at outputs,
rise and fall) with the block timed on its own parasitics. It passed at all three corners, every figure within
1 ps of the block's own timing.

Release 1.2: tap rounding
-------------------------

Release 1.2 is release 1.1's routed block changed by a functional ECO (plan, section Functional ECO: tap rounding),
signed off with ``signoff/che_eco1.toml``. What changes for the chip:

- Register map. ``CTRL[1]`` is TAP_FLOOR, RW, reset 0 (che interface, section Registers). At 0 the taps are rounded
  to nearest, at 1 they are floored as in release 1.1. RUN stays ``CTRL[0]``; a write sets both bits and a read
  returns both, so software that writes only RUN gets rounded taps. TAP_FLOOR is taken with TAP_SHIFT at the first
  estimate of a pass, so a write while user slots are in flight gives each packet one scaling.
- Taps. With TAP_FLOOR at 0 every tap can differ from release 1.1's by one LSB, and the kept flags follow the
  rounded taps. Packet format, timing of the tap port, the array hold (643 cycles), 112 users a slot and the latency
  (1,155 cycles) are unchanged.
- Ports, pins, pin order, outline, abstract. Unchanged: the ``[frozen]`` check of ``signoff/che_eco1.toml`` keeps
  ports, pins, pin order, outline, the placement of every start cell and the clock tree, and the ECO's ``che.lef``
  is written from a database with the same outline and pins.
- Masks. The block has no spare cells, so the ECO adds and removes standard cells and routes their nets on Metal1
  to Metal5: an all-layer change. Every front-end and metal mask over the block's area changes, TopMetal1 and
  TopMetal2 do not. The chip takes the ECO's GDS whole (``build/che_eco1/eco1_final.gds``).
- Scan. Chains 1 and 2 grow by one flop each: chain 1 has 1,559 flops (``u_postproc.tap_floor_q`` ahead of ``u_postproc.shift_q[0]``) and chain 2 has 1,559
  (``tap_floor`` ahead of ``run``), 11,518 flops in all. The new flops sit ahead of their sibling registers, so
  the chains keep their ends, and the tester's patterns must be regenerated from ``build/che_eco1/scan_chains.tsv``.
- Timing views. The port figures of the timing models (setup and hold at inputs, clock to output at outputs, rise
  and fall, 18 at each of slow, typ and fast) moved by 1 ps at most from release 1.1's (``eco/port_figures.py``
  on both read-back logs, run r15): the ECO touched no port path beyond the wires that the router moved.
- Power. 74.78 mW on the workload at the typical corner against release 1.1's 74.76 mW, and the same static drop
  (0.198% on the worst rail), from sign-off in run r15.

``make eco1-views-check`` writes the views of the ECO'd block into ``build/che_eco1/views/`` as ``make views`` does
for release 1.1 (each corner in a session of its own) and reads them back. On run r15 it wrote ``che.lef`` of 2,796 x 1,882.44 um with 232 pins and blockages on Metal1 to Metal5,
the timing models and parasitics at slow, typ and fast (100,251 nets), the SDC of each mode, both netlists and the GDS,
and the read-back passed at all three corners, 18 figures within 20 ps of the block's own timing, every one of them within 1 ps.

Release 1.3: scheduler pick
---------------------------

Release 1.3 is release 1.2's routed block changed by a second functional ECO (plan, section Functional ECO:
scheduler pick), signed off with ``signoff/che_eco2.toml``. It is the release for the chip. What changes:

- Behaviour. A waiting slot is either dropped and counted or dispatched, never both. In releases 1.1 and 1.2 a
  ``CTX_B_LO`` write that cleared a user's enable, or a loss of the frame position, in the cycle of that user's pick
  sent the slot's packet and also counted it in ``DROP_COUNT`` or ``INCOMPLETE_COUNT``. Software that reconciled
  packets against the counters could see one slot twice. A pick now waits one cycle after any such event.
- Register map, packet format, tap port timing, array hold (643 cycles), 112 users a slot and latency (1,155
  cycles). Unchanged.
- Ports, pins, pin order, outline, abstract, clock tree and scan chains. Unchanged: the ``[frozen]`` check keeps
  them, and no flop is added, so the tester's patterns of release 1.2 (``build/che_eco1/scan_chains.tsv``) still
  apply; ``build/che_eco2/scan_chains.tsv`` is the same table.
- Masks. Again an all-layer change of the standard cells and their nets on Metal1 to Metal5. The chip takes the
  ECO's GDS whole (``build/che_eco2/eco2_final.gds``), and ``make eco2-views`` writes its views into
  ``build/che_eco2/views/``.
- Decoupling. Like releases 1.1 and 1.2, the block has no decap cells (section Power).

Run r17 signed release 1.3 off: setup +0.034309 ns, fast hold +0.034004 ns, ``clk`` skew 0.565 ns (0.562 ns in
release 1.2), 74.79 mW on the workload and 0.197% static drop, and its views read back at slow, typ and fast
(``runs/r17_scheduler_pick.rst``).

Open items
----------

Both releases are signed off. Run r15 gave SIGNOFF PASS for release 1.2 (``signoff/che_eco1.toml``, 30 checks
passed) and again for release 1.1 (``signoff/che.toml``, 29 checks passed), and every own check passed on both
databases (``runs/r15_eco1_tap_rounding.rst``). Run r16, one ``make signoff`` to its end, gave both verdicts and
every own check again with the same figures (``runs/r16_make_signoff.rst``). Release 1.2 keeps release 1.1's margins: setup +0.034 ns, hold
+0.034 ns and ``clk`` skew 0.562 ns in r15, and the rounded taps' own paths have +0.09 ns at the slow corner. The
table gives release 1.1's thin margins as run r14 read them:

.. list-table::
   :header-rows: 1

   * - item
     - run r14
   * - pre-route RC within 5% of extraction on the 500 worst endpoints (``make rc-fit``)
     - 500 of 500, worst +4.96% (``u_scheduler.extra_drops_q[1]``)
   * - ``func`` setup at the slow corner
     - +0.034 ns (``u_combiner.dot_q[12]`` to ``u_combiner.decision_q[35]``)
   * - hold at the fast corner, both modes
     - +0.034 ns (``u_tap_out.entry_q[0][209]`` to the scan input of ``u_tap_out.entry_q[0][311]``)
   * - ``clk`` skew at the slow corner
     - 0.562 ns of the specification's 0.6 ns
   * - slew at ``u_combiner.dot_q[27]`` D, slow corner
     - 2.282 ns of the pin's 2.507 ns limit, a 1,041 um net driven by sg13g2_nand2_1

The margins are met, and they are listed because a later ECO on the block has little room on them.
