Trial netlist
=============

The first synthesis of the full RTL at 16 lanes, taken through the floorplan and placement.

Count and LANES
---------------

Synthesis at the slow corner gave 60,252 cells and 11 macros (trial-1). The architecture had
estimated about 31,000. The largest units were the refinement (21,201, of which the trellis
14,690), the correlator (18,882) and the search (12,456). Trial syntheses at 20 and 24 lanes
gave 64,015 and 70,768 cells. ``LANES`` stays 16, the value of 16, 20 and 24 whose count is
nearest 31,000 cells. The count is inside the locked ceiling of 62,000 cells, with little
room.

Timing at placement
-------------------

trial-1 and trial-2 met the floorplan and scan targets but not the period. Every failing
endpoint was in the refinement. From trial-2 (``report_checks`` on the placed database with
placement parasitics, slow corner):

::

    u_refinement.u_trellis.metric          -1.83
    u_refinement.u_trellis.phase_high      -1.69
    u_refinement.u_trellis.choice          -0.43
    u_refinement.u_trellis.decision_phase  -0.18

trial-1 also failed on ``u_refinement.u_interpolator.interpolant`` (-1.42 ns with the same
parasitics), one Farrow multiply and add in one cycle.

- The add-compare-select loop selected a branch metric by the survivor's phase, added it,
  compared four candidates and selected in one cycle.
- The correlator, the search and the buffer met 8.51 ns.
- The worst hold (-0.54 ns) is the data input of a bank from its register, before any hold
  repair. It is left to the clock tree stage.

The fix is in the record of the refinement pipeline.
