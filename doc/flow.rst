che flow set-up
===============

Synthesis and the OpenROAD stages take the IHP SG13G2 kit through a set-up that ``make setup`` writes into
``build/che/setup`` at every build. ``flow/setup.py`` reads the platform's ``config.mk``, ``setRC.tcl`` and
``make_tracks.tcl``, the kit's OpenRCX rules, the technology, cell and SRAM LEF and the Liberty of each corner,
applies the exclusions of ``flow/cell_lists.tsv`` and writes:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``setup.tcl``
     - kit views, corners, cell lists, dont_use lists and cell areas, read by every OpenROAD stage through
       ``flow/open.tcl``
   * - ``tracks.tcl``
     - routing tracks, read by the floorplan stage
   * - ``rc.tcl``, ``rc_platform.tcl``
     - pre-route RC: the platform's values followed by the block's fit, and the platform's values alone
   * - ``rcx_patterns.rules``
     - the kit's OpenRCX rules
   * - ``cells.tsv``, ``setup.json``
     - the lists and settings for the project's own checks

No kit file is committed. The stage reruns whenever the content of any of these inputs changes, so a new kit
release or a changed exclusion reaches every later stage. The set-up stops with an error when a kit file is
missing.

Corners
-------

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
   * - typ
     - typ_1p20V_25C
     - typ_1p20V_25C
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C

The kit has no fast SRAM view at -40 C, so the fast corner pairs the cells' fast_1p32V_m40C view with the SRAMs'
fast_1p32V_m55C view. The stage sessions load slow and fast (``CORNERS`` in the Makefile), so setup and hold are
repaired on both. The hand-off views take each of slow, typ and fast in a session of its own.

The cell Liberty comes from the platform. The SRAM Liberty comes from the PDK's ``libs.ref``, because the platform's
copy states ``A_DOUT``'s max_capacitance in farads (``6.4e-14``) where the library's unit is the picofarad, which
leaves the outputs without a load limit. The set-up stops if the three cell views do not hold the same cells.

Routing grid
------------

The floorplan lays tracks on the signal layers at the cell grid's pitches, 0.48 um across (the site width) and
0.42 um up (a ninth of the 3.78 um row), which are also the technology LEF's pitches of the vertical and the
horizontal layers. TopMetal1 keeps the platform's tracks, and TopMetal2 gets none, since it belongs to the chip.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - set-up tracks x / y (um)
     - platform tracks x / y (um)
     - use
   * - Metal1
     - horizontal
     - 0.48 / 0.42
     - 0.48 / 0.48
     - cell pins and rails
   * - Metal2
     - vertical
     - 0.48 / 0.42
     - 0.42 / 0.42
     - signals, south pins
   * - Metal3
     - horizontal
     - 0.48 / 0.42
     - 0.48 / 0.48
     - signals, west and east pins
   * - Metal4
     - vertical
     - 0.48 / 0.42
     - 0.42 / 0.42
     - signals, clock
   * - Metal5
     - horizontal
     - 0.48 / 0.42
     - 3.48 / 0.48
     - signals, clock, SRAM supply straps
   * - TopMetal1
     - vertical
     - 2.28 / 2.28
     - 2.28 / 2.28
     - supply straps and pins
   * - TopMetal2
     - horizontal
     - none
     - 4.0 / 4.0
     - the chip's

Global and detailed routing use Metal2 to Metal5 for signals and Metal4 to Metal5 for clock nets
(``flow/global_route.tcl``, ``flow/route.tcl``, and the ECO's reroute in ``flow/eco.tcl``). The clock taps are
balanced on Metal4's wire RC, so keeping the clock on Metal4 and Metal5 keeps that balance after routing. The global
router removes part of each layer's capacity:

.. list-table::
   :header-rows: 1

   * - layer
     - capacity removed
     - reason
   * - Metal2
     - 0.65
     - crowded lower layers slow detailed routing far more than they gain
   * - Metal3
     - 0.5
     - as Metal2
   * - Metal4
     - 0.15
     -
   * - Metal5
     - 0.05
     - the SRAM grid's Metal5 straps reach into the halos, and at 0.15 one gcell at the mouth of C2 kept an
       overflow of 1 through 50 iterations (run r08)

Extraction
----------

Every extraction uses the kit's OpenRCX rules (``rcx_patterns.rules``, the file that the platform's ``config.mk``
names) unchanged. The rules give nominal capacitance. Wherever a result must match sign-off, the capacitance is
scaled as sign-off scales it at its corners:

.. list-table::
   :header-rows: 1

   * - corner
     - capacitance factor
   * - slow
     - 1.12
   * - typ
     - 1.00
   * - fast
     - 0.88

``flow/eco_parasitics.tcl`` applies the slow and fast factors to the SPEF of the ECO rounds and of the RC fit,
whose extraction the stage margins read too, and ``flow/views_corner.tcl`` applies all three to the hand-off
SPEF. The routing stage's own extraction, which its reports and its slack dump read, stays at nominal capacitance.

Pre-route RC
------------

Placement, clock tree and global route estimate wires with ``set_layer_rc`` and ``set_wire_rc``. ``rc.tcl`` holds
the platform's values from ``setRC.tcl`` and, when ``flow/rc_fitted.tcl`` is present, the block's fit after them,
so the fit overrides them. Each line of the fit names its corner, and the set-up wraps every such line in a test of
``CORNERS``, so that a session of one corner (the views, the RC fit) sets only that corner. ``rc_platform.tcl``
keeps the platform's values alone, because the fit is judged against them. ``flow/open.tcl`` then sets the clock
wire estimate from Metal4 for every corner, which replaces the clock value of both.

``flow/rc_fitted.tcl`` is generated by ``flow/rc_fit.py`` (``make rc-fit``, then ``make rc-fitted``) from a routed
run, and is committed as generated:

- The routed database ahead of the ECO is extracted with the kit's rules, at nominal capacitance and at the slow
  corner's factor for timing.
- The global route of the same netlist is estimated once for each layer with only that layer and the cut above it
  carrying RC, which gives each net's length on every layer and its via count. A least-squares fit of layer
  capacitance to every net's extracted total is printed for reference, and ``set_wire_rc`` for signal and clock
  nets is fitted over the Steiner lengths of the placement estimate.
- Layer capacitance is chosen against the target's own measure. Starting from the set-up's values, the global route
  is timed once more for each of Metal2 to Metal5 with that layer's capacitance 20% higher, which makes each of the
  500 worst endpoints' arrival a linear function of the four values. A seeded search within 0.3 to 3 times the
  set-up's values takes the set that puts the most endpoints within 5% of the extracted arrival, and among those the
  smallest worst deviation, and the global route is timed with it to confirm. Layer and via resistance keep the
  set-up's values.
- Each corner gets the slow fit divided by 1.12 and times its capacitance factor.
- The global route is timed with the set-up's RC, and the data arrival at each of the 500 worst setup endpoints of
  the extracted timing must lie within 5% of the extracted arrival. ``rc_correlation.tsv`` keeps every endpoint.
  With ``RC_PREDICT`` the fit is also judged on another run's global route and extraction.

The committed fit comes from run r13's routed database (99,958 nets with a global route). At nominal it gives
Metal2 0.051, Metal3 0.181, Metal4 0.174 and Metal5 0.194 fF/um (platform 0.169, 0.183, 0.166 and 0.086), and every
cut 5.35 ohm against the platform's 2. Metal2's value is far below the wire's own capacitance (about 0.15 fF/um on
routed length), because the global route's Metal2 is 1.7 times as long as the routed Metal2 in total and about 2.6
times for nets under 20 um, so the value stands for the estimate's length as well. All figures below are the
global-route arrival at the 500 worst endpoints against the routed database extracted as sign-off extracts (slow
corner, capacitance x1.12):

.. list-table::
   :header-rows: 1

   * - RC
     - fitted on
     - r13 within 5%
     - r12 within 5%
   * - platform values
     - none
     - 485 (worst 21.7%)
     - 237 (worst 21.7%)
   * - net-capacitance fit of r12 (committed for r13)
     - r12, every net's capacitance
     - 491 (worst 6.0%)
     - 441 (worst 10.9%)
   * - arrival fit of r13 (committed now)
     - r13, the 500 arrivals
     - 500 (worst 4.1%)
     - 464 (worst 10.1%), r12 did not contribute

The cause of the misses and the final run's correlation are in the records under runs/.

Stage margins
-------------

``flow/stage_margins.tcl`` is generated by ``flow/stage_margins.py --derive`` from an
earlier run's slack dumps at the slow corner: one per stage (``slack_synth.tsv``, ``slack_place.tsv``,
``slack_cts.tsv``, ``slack_global_route.tsv``) against the routed database extracted as sign-off extracts, with the
slow corner's capacitance factor (``rc/slack_extracted.tsv``, written by the RC fit's extraction). A stage's margin
is the largest setup slack that any endpoint lost from that stage to the extracted result, over the 500 worst
extracted endpoints and every failing one, rounded up to 10 ps.

.. list-table::
   :header-rows: 1

   * - variable
     - stage
     - used as
   * - ``stage_margin(synth)``
     - synthesis
     - recorded only, since synthesis has no wire estimate
   * - ``stage_margin(place)``
     - placement
     - setup margin of the sizing pass of ``repair_setup`` in ``flow/detail_place.tcl``
   * - ``stage_margin(cts)``
     - clock tree
     - setup margin of the sizing pass of ``repair_setup`` in ``flow/cts.tcl``
   * - ``stage_margin(global_route)``
     - global route
     - setup margin of the sizing pass of ``repair_setup`` in ``flow/global_route.tcl``

``repair_setup`` (``flow/open.tcl``) first repairs to the margin without new buffers, then repairs every endpoint
that still fails outright with all moves. ``make stage-margins`` checks the committed margins on a run without deriving new ones. It fails when an endpoint
that met the clock tree margin after the tree fails on the extracted parasitics, and prints the same count for the
other stages.

The committed margins come from run r13, its placed, post-tree and global-route databases timed again with the
committed RC fit against its routed database extracted as sign-off extracts: synthesis 6.14, placement 1.19, clock
tree 1.04 and global route 0.54 ns. Run r12 had given 7.03, 1.69, 1.38 and 0.60 ns. In both runs the largest losses
before the global route fall on the history read registers ``u_postproc.operand_q``. The final run's check is in its record under runs/.

Cell lists
----------

Each list starts from the kit's cells of its kind, as ``flow/setup.py`` finds them in the slow Liberty and the
platform's ``config.mk``, and loses the cells that ``flow/cell_lists.tsv`` excludes. The counts are those of the
set-up of run r12.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - list
     - kit cells of its kind
     - kept of kit
     - kept
   * - logic
     - every cell that neither ``DONT_USE_CELLS`` nor the Liberty marks dont_use
     - 53 of 72
     - the rest of the library
   * - clock
     - buffers, inverters and clock gates
     - 5 of 12
     - sg13g2_buf_2, sg13g2_buf_4, sg13g2_buf_8, sg13g2_buf_16, sg13g2_slgcp_1
   * - hold
     - buffers and delay cells
     - 5 of 8
     - sg13g2_buf_1, sg13g2_buf_2, sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd3_1
   * - tie
     - ``TIEHI_CELL_AND_PORT``, ``TIELO_CELL_AND_PORT``
     - 2 of 2
     - sg13g2_tiehi, sg13g2_tielo
   * - antenna
     - cells named antenna
     - 1 of 1
     - sg13g2_antennanp
   * - fill
     - ``FILL_CELLS``
     - 2 of 4
     - sg13g2_fill_1, sg13g2_fill_2

Every cell outside the logic and tie lists is dont_use for the tools. Hold repair lifts that for the hold list alone
and bars the larger buffers while it runs. The clock tree takes its buffers from the clock list, with sg13g2_buf_16
kept for the trunk. The clock list keeps sg13g2_slgcp_1 although the platform marks it dont_use, because the RTL's
clock gate wrapper places it. The tools still treat it as dont_use, and the list lets the instance check accept it.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - excluded
     - list
     - reason
   * - sg13g2_dfrbp_1, sg13g2_dfrbpq_2
     - logic
     - Every flop must have sg13g2_sdfrbpq_1 as its scan twin, so synthesis maps flops to sg13g2_dfrbpq_1 only.
   * - sg13g2_sdfrbp_1, sg13g2_sdfrbp_2
     - logic
     - The QN scan flop is not the block's scan cell.
   * - sg13g2_sdfrbpq_2
     - logic
     - The scan stage places sg13g2_sdfrbpq_1 only, and repair drives a heavy Q net with a buffer instead.
   * - sg13g2_dlhq_1, sg13g2_dlhr_1, sg13g2_dlhrq_1, sg13g2_dllr_1, sg13g2_dllrq_1
     - logic
     - The RTL has no latches, and structure checks reject one that synthesis would infer.
   * - sg13g2_ebufn_2, sg13g2_ebufn_4, sg13g2_ebufn_8, sg13g2_einvn_2, sg13g2_einvn_4, sg13g2_einvn_8
     - logic
     - The block has no tri-state bus.
   * - sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd3_1
     - logic
     - Delay cells are kept for hold fixing, where their delay is the point.
   * - sg13g2_buf_1
     - clock
     - Too weak for the 150 ps clock-pin slew at fanout 8 over a 3.8 mm trunk.
   * - sg13g2_inv_1, sg13g2_inv_2, sg13g2_inv_4, sg13g2_inv_8, sg13g2_inv_16
     - clock
     - The tree is built of buffers, so that every sink sees the clock upright.
   * - sg13g2_lgcp_1
     - clock
     - It has no test enable, and every clock gate must open with ``scan_en`` in shift.
   * - sg13g2_buf_4, sg13g2_buf_8, sg13g2_buf_16
     - hold
     - A hold buffer adds delay, not drive. The delay cells and small buffers do that in less area.
   * - sg13g2_decap_4, sg13g2_decap_8
     - fill
     - Decap placed as filler after detailed routing breaks Metal1 spacing (M1.b in the kit's deck), and no stage
       places decap before routing, so the block has no decap cells.

Only removes or tightens
------------------------

Against the platform the set-up removes cells and tightens limits, and ``flow/setup.py`` stops with an error when
the cell lists would do otherwise:

- Every list is the kit's list of its kind less the exclusions, so a list can only shrink.
- An exclusion must name a cell of the kit's list that it names, so that it removes something, and must carry a
  written reason.
- Every kept cell must have a LEF view.
- The clock list must keep exactly sg13g2_slgcp_1 of the clock gates, and the logic list's flops must be exactly
  sg13g2_dfrbpq_1 and sg13g2_sdfrbpq_1.
- The platform's ``config.mk`` must name tie and fill cells.

The SRAM Liberty from the PDK gives the SRAM outputs the load limit that the platform's copy loses, and the sign-off
capacitance factors and the stage margins only tighten. Two outputs replace platform values rather than narrowing
them, and no check compares them with the platform. The signal-layer tracks follow the technology LEF's pitches,
which gives Metal2 and Metal4 fewer tracks than the platform's and Metal1, Metal3 and Metal5 more. The fitted RC is
held to the block's extraction by ``make rc-fit``, not to the platform's values. ``make check-floorplan`` holds
the placed design to the set-up's tracks and routing layers, and ``make check-cells`` holds every instance of the
final database to the cell lists.
