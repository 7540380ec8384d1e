Release 1.2: the top's sign-off alone, and two readings of its GDS (T19)
=======================================================================

T19 is the sign-off of the top on run T17's databases (commits 5ecef86 and
b2ce8b3), started after the partition's report R16 was complete and with
nothing else reading or writing ``build/signoff``:
``signoff run signoff/crdsa_sic.toml --record --out build/signoff/crdsa_sic
-j 8``, 03:02 to 03:55 UTC. It reads SIGNOFF OPEN, with the mutants as the
one open check, as the release's record needed::

    PASS  lvs          11 of 11 items passed, 1852 s
            note: black boxes, not checked inside: sic_carrier (passed in .../build/signoff/sic_carrier/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
    PASS  slack        78 of 78 items passed, 2594 s
    PASS  drc          3 of 3 items passed, 2722 s
            note: black boxes, not checked inside: sic_carrier (passed in .../build/signoff/sic_carrier/report.json)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    OPEN  mutants      1 of 2 items passed, 3130 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN crdsa_sic (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    figures: ... synth_cells=18266 cell_area_um2=3.9932e+05 wire_length_um=2.4627e+06 power_mw=151.85
             setup_slack_ns=0.31394 hold_slack_ns=0.073451

Every figure is T17's. The six survivors are those of ``signoff/pending``
and control passes.

Off-grid markers of T18
-----------------------

T18's ``drc``, which found no report of the partition and read its GDS flat
inside the top, marked 16,384 ``metal1_pin`` shapes off the 5 nm grid. A
KLayout read of layer 8/2 in T17's GDS finds 1,172,006 such shapes below the
partition's cell, 6,360 of them off the grid, and all 6,360 lie inside the
kit's ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (1,590 in each of the frame
store's four macros). None lies in the partition's own cells or wiring. With
the partition's report present, sign-off takes the partition and, inside it
at its own level, the kit's macro as black boxes, which is why R16 and T19
read no marker. The four instances hold 25,440 such shapes, more than the
16,384 that T18 listed. The markers came from the kit's macro, not from the
mirroring of ``u_part2``.

Stricter antenna reading
------------------------

Sign-off's ``antenna`` check notes that the partition's LEF has no gate
areas for its inputs, so the nets that cross the partition's edge are not
judged there. ``make measure-antenna`` (new) runs the kit's antenna deck on
the top's whole GDS in a stricter reading, in which a diode or driver
protects a gate at a metal only once the metals made so far join them. On
T17's GDS (04:33 to 05:05 UTC, one core)::

    antenna: ratio 203.8 at ((288.735,334.39;288.735,334.95;288.865,334.95;288.865,334.39)), Ant.b_Metal3, ...
    antenna: ratio 203.8 at ((288.735,332.365;288.735,333.35;288.865,333.35;288.865,332.365)), Ant.b_Metal3, ...
    antenna: ratio 201.5 at ((333.695,1042.57;333.695,1043.555;333.825,1043.555;333.825,1042.57)), Ant.b_Metal3, ...
    antenna: ratio 201.5 at ((333.695,1040.97;333.695,1041.53;333.825,1041.53;333.825,1040.97)), Ant.b_Metal3, ...
    antenna: ratio 200.1 at ((3494.11,1610.88;3494.11,1612;3494.24,1612;3494.24,1610.88)), Ant.b_Metal4, ...
    antenna: ratio 200.1 at ((3494.11,1612.73;3494.11,1613.47;3494.24,1613.47;3494.24,1612.73)), Ant.b_Metal4, ...
    antenna: 28 markers, 6 gate shapes, 6 above 200, 0 above 220, worst ratio 203.8

The three inputs are two byte-mask pins of the frame store's macros
(``A_BIST_BM[28]`` of ``g_macro[0]`` at 201.5 and ``A_BIST_BM[24]`` of
``g_macro[1]`` at 203.8), inside the partition's cell that the four
instances share, and input A of ``u_clean_merge/_6344_`` at the top (200.1),
each with its n and p gate. None exceeds 220. The kit's deck as shipped,
run by hand on the same GDS (04:34 to 05:06 UTC), wrote a report with no
marker. The measurement was seen to fail on a copy of the report with one
ratio raised to 230.5 ("2 above 220", status 1), on a missing report and on
a deck log with an error line; KLayout itself ends with status 0 when the
deck cannot write its report, so the log is read as well.

Open
----

- Mutants at the top, 24 of 30 (``signoff/pending``).
- The top's DRC leaves out the kit's extra rules and density, as before.
- Three gate inputs read up to 203.8 against the kit's ratio of 200 in the
  stricter antenna reading, below the 220 that the measurement allows.
