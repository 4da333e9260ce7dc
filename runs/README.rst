Runs
====

One row for each run of the flow or of a check that decided something. Slack is in ps at the slow corner (setup)
and the fast corner (hold), on extracted parasitics once a run reaches GDS; a dash means the stage does not give the
figure. The records beside this table hold the tool's lines, the diagnosis and the fix. The pictures in ``img/`` are generated from the
routed database of the run whose record shows them (``make picture`` writes ``img/route.png`` and the README's
``img/route_small.png``), and ``signoff.csv``
by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - c662c2a
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15,033 (112,083 cells)
     - ``2026-12-21-first-synthesis.rst``
   * - first placement
     - c662c2a
     - detailed placement
     - +1.6
     - 0
     - -69.7 (ideal clocks)
     - \-
     - \-
     - 15,863
     - ``2026-12-21-first-placement.rst``
   * - clock tree and global route
     - c662c2a
     - global route
     - -0.7
     - -1.4
     - +12.5
     - 0
     - not run
     - \-
     - ``2026-12-21-clock-tree-global-route.rst``
   * - placement of the pipelined RTL
     - 9364ef2
     - detailed placement
     - +3.2
     - 0
     - -69.0 (ideal clocks)
     - \-
     - \-
     - 16,065
     - ``2026-12-21-placement-pipelined.rst``
   * - clock tree with gates fed from the trunk
     - 9364ef2
     - global route
     - +0.1
     - 0
     - +15.0
     - 0
     - not run
     - \-
     - ``2026-12-21-clock-tree-2.rst``
   * - first full pass, routed
     - 9364ef2
     - GDS, full sign-off run
     - +18.5
     - 0
     - +3.5
     - 0
     - 0 (router), 0 (deck)
     - 16,742
     - ``2026-12-21-first-full-pass.rst``
   * - first full pass, after the port-buffer ECO
     - 9364ef2
     - GDS, full sign-off run
     - +18.5
     - 0
     - +6.5
     - 0
     - 0 (router), 0 (deck)
     - 16,743
     - ``2026-12-21-first-full-pass.rst``
   * - register comparison with the RTL, three RTL changes
     - e16e60d
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 16,067 (113,468 cells, with macros)
     - ``2026-12-21-rtl-freeze.rst``
   * - frozen RTL to GDS
     - e16e60d
     - GDS, full sign-off run: SIGNOFF PASS
     - +13.0
     - 0
     - +13.6
     - 0
     - 0 (router), 0 (deck)
     - 17,424
     - ``2026-12-21-frozen-rtl-pass.rst``
   * - release build, first sign-off run
     - e16e60d
     - GDS, full sign-off run: electrical failed (slew at FF on one net)
     - +18.0
     - 0
     - +5.4
     - 0
     - 0 (router), 0 (deck)
     - 16,266
     - ``2026-12-21-closure-pass.rst``
   * - release build after the slew ECO
     - e16e60d
     - GDS, ``make signoff``: SIGNOFF PASS, every own check PASS
     - +18.0
     - 0
     - +5.4
     - 0
     - 0 (router), 0 (deck, four seeds)
     - 16,267
     - ``2026-12-21-closure-pass.rst``
   * - release run (``--release``), commit 77fbf6a
     - e16e60d
     - sign-off of the same build with the release bars: SIGNOFF PASS
     - +18.0
     - 0
     - +5.4
     - 0
     - 0 (router), 0 (deck)
     - 16,267
     - ``2026-12-21-closure-pass.rst``
   * - two abutted sites (``make column-timing``)
     - e16e60d
     - flat timing of two sites against the views: view error 25.5 ps on ``ring_valid``
     - \-
     - \-
     - +104.8 (between sites)
     - \-
     - \-
     - \-
     - ``2026-12-21-closure-pass.rst``
   * - port cells, from release 1.0's tree
     - e16e60d
     - GDS and views; ``signoff run``: slack PASS, grid FAIL (port cells' supply pins on no net), ir ERROR;
       stopped there
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - ``2026-12-22-port-cells-release.rst``
   * - two abutted sites on the port-cell build
     - e16e60d
     - ``make column-timing``: PASS, view error 6.9 ps
     - \-
     - \-
     - +107.6 (between sites)
     - \-
     - \-
     - \-
     - ``2026-12-22-port-cells-release.rst``
   * - release 1.1 build, commit fb5e38b
     - e16e60d
     - GDS, ``make signoff``: SIGNOFF PASS, every own check PASS; ``make column-timing`` PASS (6.9 ps);
       release run SIGNOFF PASS (30 passed)
     - +17.3
     - 0
     - +2.9
     - 0
     - 0 (router), 0 (deck, four seeds)
     - 16,265
     - ``2026-12-22-port-cells-release.rst``
   * - release 1.2 build, commit cab9741 (grid and spare cells)
     - e16e60d
     - GDS, ``make signoff``: SIGNOFF PASS (drop goal 0.51% of at most 1.0%), every own check PASS (spare check
       after its change to the plan's control cells); release run SIGNOFF PASS (30 passed); ``make column-timing``
       PASS (7.0 ps); bump-fed drop 1.46% (estimate)
     - +16.1
     - 0
     - +2.9
     - 0
     - 0 (router), 0 (deck, four seeds)
     - 16,452
     - ``2026-12-22-release-1-2.rst``
   * - release 1.3 build, revision B (metal-only adaptation hold)
     - e16e60d, patches in ``eco/``
     - revision A: SIGNOFF PASS, every own check PASS, release run SIGNOFF PASS (30 passed); revision B:
       SIGNOFF OPEN (28 passed, routed-net count 170 against 125 pending), every own check PASS; two-site timing
       PASS (7.0 ps)
     - +16.1
     - 0
     - +3.4
     - 0
     - 0 (router), 0 (deck, four seeds)
     - 16,452
     - ``2026-12-23-release-1-3.rst``
   * - release 1.3.1 build, revision B routed with every other net held
     - e16e60d, patches in ``eco/``
     - one ``make signoff`` at 9a982e9: revision A SIGNOFF PASS (29 passed), every own check PASS, release run
       SIGNOFF PASS (30 passed); revision B SIGNOFF PASS (30 passed, 125 nets routed), every own check PASS,
       release run SIGNOFF PASS (31 passed); DRC seeds 1, 2 and 3 PASS; two-site timing
       PASS (7.0 ps)
     - +16.1
     - 0
     - +3.2
     - 0
     - 0 (router), 0 (deck, four seeds)
     - 16,452
     - ``2026-12-23-release-1-3-1.rst``
   * - release 1.4 build, reset gate on in_ready in metal on both revisions
     - f1ce69d (base), patches in ``eco/reset`` and ``eco/hold``
     - base to GDS from an empty build folder, both revisions patched, routed and signed off in the same tree:
       revision A SIGNOFF PASS (30 passed, 6 nets routed), revision B SIGNOFF PASS (30 passed, 131 nets routed),
       every own check PASS; no clean-clone build or release run
     - +16.1
     - 0
     - +2.9
     - 0
     - 0 (router), 0 (deck, default draw)
     - 16,452
     - ``2026-12-24-release-1-4.rst``
   * - release 1.4 release build, one ``make -j2 signoff SIGNOFF_FLAGS=--release`` in a clean clone
     - a68795d (base RTL frozen at f1ce69d), patches in ``eco/reset`` and ``eco/hold``
     - base and both revisions from an empty build folder, identical to the development build: revision A
       SIGNOFF PASS with the release bars (31 passed), revision B SIGNOFF PASS with the release bars (31 passed; its own checks run beside it, see the record), every own check PASS; DRC seeds 1, 2 and 3 PASS
       on revision A
     - +16.1
     - 0
     - +2.9
     - 0
     - 0 (router), 0 (deck, four draws)
     - 16,452
     - ``2026-12-24-release-1-4.rst``
