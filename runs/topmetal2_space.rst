TopMetal2 space of release 1.12
===============================

The SG13G2 layout rules (TopMetal2) recommend 5.0 um of space beside a TopMetal2 line wider than 5.0 um where the two run side by side over more than 50.0 um, outside inductor regions (TM2.bR).
Release 1.11's chip broke it at two places in both grades, which the sign-off command's drc check did not show.
Release 1.12 holds the rule with a deck of the project's own, in sign-off and in ``make signoff``, and sets the supply ring's sides 5.0 um apart.

Check
-----

scripts/topmetal2_wide_space.drc takes the TopMetal2 shapes outside inductor regions, keeps the parts of them wider than 5.0 um (shrunk and grown by 2.5 um, so that a width of exactly 5.0 um vanishes), and reports each pair of a TopMetal2 edge and an edge of such a part that stand less than 5.0 um apart over a run of at least 50.001 um.
The pairs are taken whatever lies between their edges (KLayout's ``transparent``), because the wide part of a line shares that line's own edges, which would otherwise shield the space beside it.
Two wide lines side by side therefore give one item from each side, which scripts/check_drc_report.py counts as one place.

The sign-off command runs the deck in both chips' drc check (``[decks] own`` in signoff/otb_chip.toml and otb_chip_130.toml), where its markers are items ``own/topmetal2_wide_space/TM2.bR``.
``make drc-topmetal2`` runs it alone on the chip's stream (TM2_CHIP_GDS names a stream built elsewhere), and scripts/check_drc_report.py fails on any marker, and on a report that is missing, cut short, of another top cell or without the rule.
``make signoff`` and ``make signoff-130`` run it on each grade's chip; the chip's stream holds the partitions' streams, whose grid stops at TopMetal1.

``make drc-topmetal2-bad`` writes four layouts of two TopMetal2 lines with tests/cases/drc_topmetal2/make_cases.py and runs the check on each (tm2-bad-1, the step of final-1.12 at commit e29762f; a first run in a scratch build folder before commit dc7db28 gave the same):

.. list-table::
   :header-rows: 1

   * - Case
     - Lines
     - Verdict
   * - wide_near
     - 12 um wide, 4.0 um apart, side by side over 400 um
     - fails as it must: 2 items at 1 place
   * - wide_at_space
     - 12 um wide, 5.0 um apart, over 400 um
     - passes
   * - wide_short_run
     - 12 um wide, 4.0 um apart, over 40 um
     - passes
   * - narrow_near
     - 4 um wide, 3.0 um apart, over 400 um
     - passes
   * - missing report, wide_near's report cut to 600 bytes, wide_at_space's report held to a second rule
     - 
     - each fails as it must

The kit's deck as installed (run_drc.py with the table topmetal2, recommended rules on) gave no marker on wide_near, and none on release 1.11's unfilled chip stream (126 s); its TM2.bR pairs the same edges without ``transparent``.
A KLayout script with both forms of that pair check gave 0 items without ``transparent`` and 2 with it, on wide_near and on a variant with a narrow tab on the upper line.

Release 1.11's layouts
----------------------

The streams of release 1.11 were made again from commit a28620f in an empty build folder; both grades' final DEFs equal runs/hashes_1.11.csv and runs/hashes_130_1.11.csv.
``make drc-topmetal2`` on them (tm2-base, tm2-base-130) failed in both grades with 4 items at the same 2 places:

.. code-block:: text

   drc-topmetal2:   TM2.bR in otb_chip at (1726.80, 344.88), box 342.92 342.88 3110.68 346.88 um, 2 items
   drc-topmetal2:   TM2.bR in otb_chip at (1726.80, 3110.04), box 342.92 3108.04 3110.68 3112.04 um, 2 items
   drc-topmetal2: FAIL, 2 places break the rules

These are the supply ring's south and north sides. TopMetal2 runs east to west, so the ring's VDD and VSS lines there are TopMetal2 lines of 12 um that run side by side for the whole core: on the south side the inner line spans 346.88 um to 358.88 um (4 um below the core at 362.88 um) and the outer one 330.88 um to 342.88 um, 4.0 um apart.
The ring's east and west sides are TopMetal1, which has no such rule, and the TopMetal2 straps of 10 um stand 50 um apart.
The sign-off command's drc check alone (``--only drc``), with a copy of signoff/otb_chip.toml that adds the deck as ``[decks] own``, failed on release 1.11's product stream (so-drc-base, 5,311 s beside other runs):

.. code-block:: text

   FAIL  drc          4 of 5 items passed, 5311 s
           fail own/topmetal2_wide_space/TM2.bR: 2 of 'TopMetal2 space beside a line wider than 5.0 um, over a run of more than 50.0 um: 5.0 um at least' at (1726.80, 344.88) in otb_chip, (1726.80, 3110.04) in otb_chip

Its other four items passed: own/topmetal2_wide_space (1 rule ran), gds/wires, gds/cells and deck (the kit's 591 rules and density, as in release 1.11's sign-off).

Mend and layouts
----------------

The ring's two lines now stand 5.0 um apart (flow/otb_chip/settings.tcl, commit e29762f), so the ring ends 33 um beyond the core, inside the 40 um gap to the pads; the core, the floorplan and the pads stay where they were.
Of the final DEF only the supply nets' TopMetal1 and TopMetal2 shapes changed (219 and 100 lines in each grade); every cell and every signal wire is as in release 1.11, and the final netlists are byte for byte the same.
The layouts are r22-1 (product) and r22-130-1 (130 MHz grade), made at commit e29762f in a scratch build folder and again in the clean clone of the release run (Release notes, Release 1.12).

.. list-table:: The flow's figures after the routed ECO (setup at the slow corner, hold at the worst scene)
   :header-rows: 1

   * - Layout
     - Setup
     - Hold
     - Against release 1.11
   * - r22-1
     - +0.455 ns
     - +0.081 ns
     - equal at the slow corner; typical and fast setup 1.503 and 1.729 ns (1.500, 1.727 ns on r21-2)
   * - r22-130-1
     - +0.117 ns
     - +0.083 ns
     - equal at the slow corner; typical and fast setup 1.486 and 1.440 ns (1.482, 1.438 ns on r21-130-1)

``make drc-topmetal2`` passes on the unfilled and final streams of both (0 items).

Release 1.12's runs
-------------------

In final-1.12, one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at commit e29762f, the layouts came out with the same final DEFs and netlists as above, byte for byte, and:

.. code-block:: text

   chip-signoff-20      PASS  drc          4 of 4 items passed, 3550 s
   chip130-signoff-9    PASS  drc          4 of 4 items passed, 4530 s
   drc-topmetal2: build/drc_topmetal2/otb_chip/tm2.lyrdb, top otb_chip, rules TM2.bR: 0 items at 0 places
   drc-topmetal2: PASS
   drc-topmetal2: build/drc_topmetal2_130/otb_chip_130/tm2.lyrdb, top otb_chip, rules TM2.bR: 0 items at 0 places
   drc-topmetal2: PASS

In both chips' drc check the item own/topmetal2_wide_space passed (1 rule ran, no marker), beside the kit's deck (591 rules and density), which passed as at release 1.11.
Without a marker there is no item own/topmetal2_wide_space/TM2.bR, as so-drc-base had; the deck's report database (drc/own0.lyrdb of each sign-off folder) holds the rule TM2.bR with no item.
