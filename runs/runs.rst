====
Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner with 5% derates and 3% setup uncertainty, from the stage named. Hold is
the worst hold slack at that stage, before the clock tree when the stage is
placement. Area is standard-cell area without the macros (1.203 mm2).

runs/signoff.csv holds the main figures that ``signoff run --record`` wrote,
against which the ``record`` check compares every later run. Its
``excepted_endpoints`` and ``timed_endpoints`` rows were renewed in run 41,
when the reset exceptions came to name their clear pins. Release 1.1 (run 21) was judged against the record of its own
commit.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - clk_core WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
     - Record
   * - 1
     - 8362ab8
     - synthesis, W = 64 and 32
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 46,823 and 43,750
     - 0.732 and 0.694
     - `01-first-count.rst <01-first-count.rst>`_
   * - 2
     - b349515
     - global route estimate after placement, W = 64
     - -0.592
     - -13.5
     - -0.69
     - 0
     - not run
     - 47,505
     - 0.737
     - `02-first-placement.rst <02-first-placement.rst>`_
   * - 3
     - 9c56d43
     - global route estimate after placement, W = 32
     - +0.257
     - 0
     - -0.71
     - 0
     - not run
     - 44,045
     - 0.695
     - `03-placement-w32.rst <03-placement-w32.rst>`_
   * - 4
     - d619ac6
     - placement with scan, eight chains
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - not counted
     - not counted
     - `04-scan-placement.rst <04-scan-placement.rst>`_
   * - 5
     - d619ac6
     - clock tree with the schedule (estimate)
     - +0.15 (estimate)
     - 0
     - +0.05 (estimate)
     - none
     - none
     - not counted
     - 0.951
     - `05-clock-tree.rst <05-clock-tree.rst>`_
   * - 6
     - d619ac6
     - global route, then detailed route
     - not recorded
     - not recorded
     - not recorded
     - 2, then 0
     - 0
     - not counted
     - not counted
     - `06-first-route.rst <06-first-route.rst>`_
   * - 7
     - d619ac6
     - GDS, first sign-off run
     - -1.40
     - -13.1
     - -0.35
     - 0
     - 0 (router)
     - not counted
     - not counted
     - `07-first-routed.rst <07-first-routed.rst>`_
   * - 8
     - d619ac6
     - GDS, sign-off run with names repaired
     - -1.52
     - -13.7
     - -0.13
     - 0
     - 0 (router)
     - 48,510
     - 0.953
     - `08-final-block.rst <08-final-block.rst>`_
   * - 9
     - d619ac6
     - timing sign-off of run 8 with the shift crossing bounds
     - -1.52
     - -13.7
     - -0.13
     - 0
     - 0 (router)
     - 48,510
     - 0.953
     - `09-shift-crossings.rst <09-shift-crossings.rst>`_
   * - 10
     - 78ef88a
     - GDS and full sign-off from a clean checkout
     - -1.52
     - -13.7
     - -0.13
     - 0
     - see record
     - 48,510
     - 0.953
     - `10-clean-checkout.rst <10-clean-checkout.rst>`_
   * - 11
     - b12f570
     - repair of the routed block, GDS and full sign-off
     - -0.028
     - -0.114
     - -0.028
     - 0
     - see record
     - 48,739
     - 0.957
     - `11-routed-repair.rst <11-routed-repair.rst>`_
   * - 12
     - d619ac6
     - closure flow from a clean clone at 61ea893 to 259955d, GDS and sign-off
     - +0.122
     - 0
     - -0.357 (row nets without parasitics)
     - 0
     - 0 (drc 3 of 3, lvs 11 of 11)
     - 37,577
     - 0.942
     - `12-clean-closure.rst <12-clean-closure.rst>`_
   * - 13
     - d619ac6
     - full build from a clean clone of 7e1dbad, GDS and sign-off (SIGNOFF FAIL: 2 slew pins, record)
     - +0.194
     - 0
     - +0.005
     - 0
     - 0 (drc 3 of 3, lvs 11 of 11)
     - 37,567
     - 0.942
     - `13-clean-rebuild.rst <13-clean-rebuild.rst>`_
   * - 13b
     - d619ac6
     - run 13's block, last repair session again at 235bcae, GDS and sign-off (every check but the record); --record gave SIGNOFF PASS
     - +0.245
     - 0
     - +0.0035
     - 0
     - 0 (drc 3 of 3, lvs 11 of 11)
     - 37,550
     - 0.941
     - `13-clean-rebuild.rst <13-clean-rebuild.rst>`_
   * - 14
     - d619ac6
     - full build from a clean clone of 235bcae (f986d49 at sign-off), GDS, SIGNOFF PASS, release 1.0
     - +0.245
     - 0
     - +0.0035
     - 0
     - 0 (drc 3 of 3, lvs 11 of 11)
     - 37,550
     - 0.941
     - `14-release.rst <14-release.rst>`_
   * - 15
     - d619ac6
     - full build from a clean clone of ee11b32 (9aaf5a0 from the repair stage on) with the margins, GDS and sign-off (SIGNOFF FAIL: 47 slew pins on test_mode, record); macro_slew.tcl failed on 3 pins
     - +0.778
     - 0
     - +0.025 (0.07 ns uncertainty)
     - 0
     - 0 (drc 3 of 3, lvs 11 of 11)
     - 38,687
     - 0.958
     - `15-margins.rst <15-margins.rst>`_
   * - 15b
     - d619ac6
     - run 15's routed block, repair stage again at 70a90c5; stopped in the last session (EST-0104)
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not counted
     - not counted
     - `15-margins.rst <15-margins.rst>`_
   * - 15c
     - d619ac6
     - run 15b's second-session database, last repair session at c559dc8, GDS and sign-off (SIGNOFF FAIL on the stale record only; --record gave SIGNOFF PASS), release 1.1; macro_slew.tcl failed on 4 pins
     - +0.815
     - 0
     - +0.027 (0.07 ns uncertainty)
     - 0
     - 0 (drc 3 of 3, lvs 11 of 11)
     - 38,680
     - 0.959
     - `15-margins.rst <15-margins.rst>`_
   * - 16
     - d619ac6
     - run 15's placement, clock chains sized on the global-route estimate, to the routed block; not kept
     - +0.113 (global route)
     - 0
     - -0.490 (global route)
     - 0
     - 0 (router)
     - not counted
     - not counted
     - `16-clock-estimate.rst <16-clock-estimate.rst>`_
   * - 17
     - d619ac6
     - release 1.0's second repair session output, last session with only the touched nets routed (17a to 17f, 4 threads)
     - not compared
     - not compared
     - not compared
     - 0
     - 0 (router)
     - not counted
     - not counted
     - `17-incremental-repair.rst <17-incremental-repair.rst>`_
   * - 18
     - d619ac6
     - run 15's routed block, whole repair stage routing only the touched nets (flow of 4a14833, 4 threads), GDS and sign-off (SIGNOFF FAIL on the clone's release 1.0 record only); every project check passed, macro_slew.tcl included
     - +0.820
     - 0
     - +0.062 (0.07 ns uncertainty)
     - 0
     - 0 (drc 3 of 3, lvs 11 of 11)
     - 38,656
     - 0.959
     - `18-incremental-stage.rst <18-incremental-stage.rst>`_
   * - 21
     - d619ac6
     - clean clone of ef5a828, empty build folder, ``make signoff`` at 8 threads: SIGNOFF PASS, every project check passed (release 1.1)
     - +0.820
     - 0
     - +0.062 (0.07 ns uncertainty)
     - 0
     - 0 (drc 3 of 3, lvs 11 of 11)
     - 38,656
     - 0.959
     - `21-clean-release.rst <21-clean-release.rst>`_
   * - 22
     - d619ac6
     - run 15's placement, CTS and route stages with the clock chains sized on global routes, trunk nets ending at buf_16, two macro roots (22a to 22d, 4 threads); taps 7 of 16 within 0.05 ns before the trim in 22d
     - +0.935 (22d, global route)
     - 0
     - +0.053 (22d, global route)
     - 0
     - not run
     - not counted
     - not counted
     - `22-clock-target.rst <22-clock-target.rst>`_
   * - 23
     - d619ac6
     - run 22d's routed block, repair stage, GDS and ``make signoff`` at 8 threads: every check passed but the record (antenna diodes on excepted nets)
     - +0.897
     - 0
     - +0.068 (0.07 ns uncertainty)
     - 0
     - 0 (drc 3 of 3, lvs 11 of 11)
     - 38,656
     - 0.959
     - `22-clock-target.rst <22-clock-target.rst>`_
   * - 24
     - d619ac6
     - clean clone of 980b54d (clock flow after release 1.1), empty build folder, ``make signoff`` at 8 threads: run 23's netlist and extraction byte for byte, every check passed but the record
     - +0.897
     - 0
     - +0.068 (0.07 ns uncertainty)
     - 0
     - 0 (drc 3 of 3, lvs 11 of 11)
     - 38,656
     - 0.959
     - `22-clock-target.rst <22-clock-target.rst>`_
   * - 25
     - d619ac6
     - sign-off with ``--record`` on run 24
     - +0.897
     - 0
     - +0.068 (0.07 ns uncertainty)
     - 0
     - 0 (drc 3 of 3, lvs 11 of 11)
     - 38,656
     - 0.959
     - `25-start-record.rst <25-start-record.rst>`_
   * - 26
     - d619ac6
     - clean clone of da100c6, empty build folder, ``make gds`` at 8 threads and sign-off: the start database rebuilt, same netlist and figures as run 24
     - +0.897
     - 0
     - +0.068 (0.07 ns uncertainty)
     - 0
     - 0 (sign-off drc and lvs passed)
     - 38,656
     - 0.959
     - `26-start-rebuilt.rst <26-start-rebuilt.rst>`_
   * - 27
     - patch a744a07
     - first ECO of functional change 1 on run 26 (``5_7_eco1``, ``5_8_fix``, finish): equiv, placement and slack passed, bench, crossings, electrical and frozen failed
     - met (slack check passed, figure not read)
     - 0
     - met (slack check passed)
     - not read
     - drc still running when read
     - not counted
     - not read
     - `27-eco1-first.rst <27-eco1-first.rst>`_
   * - 28
     - d619ac6
     - clean clone of 0817611, empty build folder, ``make gds`` at 8 threads: the start database built again; ``signoff run --release`` passed
     - +0.897
     - 0
     - +0.068 (0.07 ns uncertainty)
     - 0
     - 0 (sign-off drc and lvs passed)
     - 38,656
     - 0.959
     - `28-start-third.rst <28-start-third.rst>`_
   * - 29
     - patch 0817611
     - trial ECO of functional change 1 on run 28 (flow variant ``eco1dev``): slack, equiv, crossings, drc and lvs passed, gatesim, electrical (four page-buffer data inputs), frozen and record failed
     - +0.897
     - 0
     - +0.079
     - not read
     - 0 (sign-off drc passed)
     - 38,918
     - 0.961
     - `29-eco1-trial.rst <29-eco1-trial.rst>`_
   * - 30
     - patch 0817611
     - ECO of functional change 1 by ``make signoff`` in run 28's clone (08aab35, 298b9af, 3e30b1b), ``signoff run --record``: 29 passed, electrical failed (three pins at 0.967 ns on ``rst_core_n``'s repeaters)
     - +0.897
     - 0
     - +0.079
     - not read
     - 0 (sign-off drc and lvs passed)
     - 38,902
     - 0.961
     - `30-eco1-clean.rst <30-eco1-clean.rst>`_
   * - 31
     - patch 0817611
     - ECO of functional change 1 by ``make signoff`` in run 28's clone at 05947af: SIGNOFF PASS fsa with every project check; fsa_eco1 at ``--release`` 30 passed, record failed (excepted endpoints 950 for 954), record renewed; every project check on the ECO database passed
     - +0.897
     - 0
     - +0.080
     - not read
     - 0 (sign-off drc and lvs passed)
     - 38,901
     - 0.961
     - `31-eco1-release.rst <31-eco1-release.rst>`_

   * - 32
     - patch 82bb8a3
     - Clean clone: ``make gds`` at f62eaf3, then ``make signoff`` at 82bb8a3 with the channel output mend and the change's constraints: SIGNOFF PASS fsa and fsa_eco1 (30 passed, record 17 of 17), every project check passed, exit 1 on writing the ECO's clock table
     - +0.894
     - 0
     - +0.080
     - not read
     - 0 (sign-off drc and lvs passed)
     - 39,204
     - 0.966
     - `32-channel-mend.rst <32-channel-mend.rst>`_

   * - 33
     - patch 82bb8a3
     - Clean clone of d396b29: one ``make signoff NUM_CORES=8`` from an empty build folder, exit 0: SIGNOFF PASS fsa and fsa_eco1 (30 passed, record 17 of 17), every project check passed; ``--release`` SIGNOFF PASS for both databases
     - +0.894
     - 0
     - +0.080
     - not read
     - 0 (sign-off drc and lvs passed)
     - 39,204
     - 0.966
     - `33-one-signoff.rst <33-one-signoff.rst>`_

   * - 34
     - patch 9ca65d3
     - Run 33's start database: the record hold (N5) by ``make eco1-gds`` and ``signoff run signoff/fsa_eco1.toml`` by hand, three attempts. Attempts 1 and 2 failed electrical (a ``sg13g2_dlygate4sd3_1`` from the fanout repair, 1.744 and 1.649 ns), attempt 3 at 31862ee: SIGNOFF PASS fsa_eco1 (30 passed)
     - +0.895
     - 0
     - +0.083
     - not read
     - 0 (sign-off drc and lvs passed)
     - 39,266
     - 0.966
     - `34-record-hold.rst <34-record-hold.rst>`_

   * - 35
     - patch 9ca65d3
     - Clean clone of 9231f6a, brought to 31862ee at 03:25 during the start database's routing: one ``make signoff NUM_CORES=8`` from an empty build folder, exit 0 after 4 h 7 min: SIGNOFF PASS fsa (29 passed) and fsa_eco1 (30 passed, record 17 of 17), every project check passed; ECO ``6_final.v`` the same as run 34's
     - +0.895
     - 0
     - +0.083
     - not read
     - 0 (sign-off drc and lvs passed)
     - 39,266
     - 0.966
     - `35-one-signoff.rst <35-one-signoff.rst>`_

   * - 36
     - patch 9ca65d3
     - Clean clone of b2f50e8, untouched during the run: one ``make signoff NUM_CORES=8`` from an empty build folder, exit 0 after 3 h 54 min: SIGNOFF PASS fsa (29 passed) and fsa_eco1 (30 passed), every project check passed; both databases the same as run 35's; views, cross-clock, clock pins and ``--release`` of both passed in its build folder
     - +0.895
     - 0
     - +0.083
     - not read
     - 0 (sign-off drc and lvs passed)
     - 39,266
     - 0.966
     - `36-clean-signoff.rst <36-clean-signoff.rst>`_
   * - 37
     - d619ac6
     - Clean clone of de59675: ``make gds NUM_CORES=8``, start database only, ``6_final.v`` the same as run 36's; the strict antenna check fails with 10 markers at ``u_parity0.u_high.u_macro/A_ADDR[5]`` (266.7 against 200 from Metal4)
     - not read
     - not read
     - not read
     - not read
     - not read
     - 38,656
     - 0.959
     - `37-antenna-diodes.rst <37-antenna-diodes.rst>`_
   * - 38
     - d619ac6
     - Run 37's ``5_6_fix.odb`` with the diode stage in one session: 1,114 diodes, strict antenna check passed; five parity address inputs at 0.641 to 0.788 ns, and a second extraction in the same session gave every path about 0.5 ns more
     - +0.850 (flow's extraction)
     - 0
     - +0.074
     - not read
     - 0 (router)
     - not read
     - not read
     - `37-antenna-diodes.rst <37-antenna-diodes.rst>`_
   * - 39
     - patch 9ca65d3
     - Diode stage in two sessions and ``make signoff``: SIGNOFF PASS fsa, SIGNOFF FAIL fsa_eco1 (goals, record), strict antenna passed on both, macro input margin missed on the start database (0.537 ns for 0.536)
     - +0.843
     - 0
     - +0.080
     - not read
     - 0 (sign-off drc and lvs passed)
     - 40,495
     - 0.974
     - `37-antenna-diodes.rst <37-antenna-diodes.rst>`_
   * - 40
     - patch 9ca65d3
     - Run 39's first diode round, a second round and ``make signoff``: SIGNOFF PASS fsa (29 passed), SIGNOFF FAIL fsa_eco1 (28 passed; goals ``cells_added`` 663 and ``nets_rerouted`` 1,321, record ``excepted_endpoints`` 950, in signoff/pending); strict antenna and every project check passed on both
     - +0.844
     - 0
     - +0.081
     - not read
     - 0 (sign-off drc and lvs passed)
     - 40,518
     - 0.974
     - `37-antenna-diodes.rst <37-antenna-diodes.rst>`_
   * - 41
     - patch 9ca65d3
     - Run 36's ECO again (clone of de59675, ``make eco1`` on run 37's start database): 158 hold endpoints, 106 hold buffers, and ``ANTENNA_307`` on the ``rst_core_n`` repeater chain, the pin behind the record's 952 excepted endpoints
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - `41-eco-goals.rst <41-eco-goals.rst>`_
   * - 42
     - patch 9ca65d3
     - The mended ECO (a9a520c) on run 40's start database, ``make eco1-gds`` and ``signoff run signoff/fsa_eco1.toml``: goals met (599 cells added, 1,151 nets rerouted), excepted endpoints 916; failed only on the stale rows of run 40's ``signoff/pending``
     - +0.841
     - 0
     - +0.065
     - not read
     - 0 (sign-off drc and lvs passed)
     - 40,436
     - 0.973
     - `41-eco-goals.rst <41-eco-goals.rst>`_
   * - 43
     - patch 9ca65d3
     - ``make signoff NUM_CORES=8`` from a clean clone of a9a520c: SIGNOFF PASS fsa (29 passed) and SIGNOFF PASS fsa_eco1 (30 passed, goals 8 of 8, record 17 of 17); strict antenna and every project check passed on both; then ``make views``, ``make check-views``, ``make clock-pins``, ``make cross-clock`` and ``signoff run --release`` on both
     - +0.841
     - 0
     - +0.065
     - not read
     - 0 (sign-off drc and lvs passed)
     - 40,436
     - 0.973
     - `41-eco-goals.rst <41-eco-goals.rst>`_
