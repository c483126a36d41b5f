Decap cells on the release layout
=================================

``flow/config.mk`` fills the free sites with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only. Its
comment says that decap cells break Metal1 spacing next to routed wires, but no run of this
block had shown that. Run decap-drc-1 tested it on the release layout.

Run
---

``make decap-drc`` copies the repaired, routed database of the release flow (``5_4_eco.odb``,
the one the final stage finishes) into a flow variant of its own, removes the fill cells and
fills the free sites again with ``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2`` and
``sg13g2_fill_1`` (``scripts/decap_fill.tcl``). The placer takes the widest cell that fits each
gap. No wire is touched. The flow's GDS step streams the variant, and sign-off's drc and routing
checks judge it, from a copy of ``signoff/bsync.toml`` whose ``[files]`` name the variant's DEF
and GDS, with 4 threads, in ``build/checks/decap-drc``.

::

    [INFO FLW-0960] sg13g2_decap_8: 84007 instances
    [INFO FLW-0960] sg13g2_decap_4: 10686 instances
    [INFO FLW-0960] sg13g2_fill_2: 12699 instances
    [INFO FLW-0960] sg13g2_fill_1: 14213 instances

    PASS  drc          3 of 3 items passed, 1546 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  routing      6 of 6 items passed, 1826 s

The deck item reads "ran 590 KLayout rules", and the marker databases of the front end, the back
end and the wells hold no item. The back end's log shows M1.b run over the whole die
(``Executing rule M1.b``), and its category (``M1.b: Min. Metal1 space or notch: 0.18μm``) is
empty. The GDS that drc checked holds 84,007 ``sg13g2_decap_8`` and 10,686 ``sg13g2_decap_4``
instances, and sign-off found the same cells in the same places as in the DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - decap-drc-1
   * - decap cells
     - 0
     - 84,007 ``sg13g2_decap_8``, 10,686 ``sg13g2_decap_4``
   * - fill cells
     - 15,882 ``sg13g2_fill_1``, 327,261 ``sg13g2_fill_2``
     - 14,213 ``sg13g2_fill_1``, 12,699 ``sg13g2_fill_2``
   * - deck markers, main rules
     - 0
     - 0, M1.b included
   * - router's checker
     - 0
     - 0
   * - signal wire length (um)
     - 3,005,571.7
     - 3,005,571.7, of it 0 on Metal1

So the M1.b fault did not appear on this layout. The routing check finds no signal wire of the
block on Metal1, because routing starts at Metal2, so the router's Metal1 next to a decap cell is
limited to the pads of its Via1 cuts on the neighbouring cells' pins.

A first run of the same script, from a version of the target that expected the drc check to
fail, had written the same DEF (the same SHA-256) and got the same verdicts.

Capacitance
-----------

``make supply-capacitance`` estimates the VDD to VSS capacitance of the release layout
(``scripts/supply_capacitance.py``, report in ``build/reports/supply_capacitance.txt``):

- Every placed cell type is simulated idle with the kit's SPICE netlist and transistor models at
  the typical corner (1.2 V, 25 °C), once with every input low and once with every input high.
  Its capacitance is the imaginary part of the supply current at 100 MHz, and the mean of the two
  states is multiplied by the cell count.
- The NWell junction to the substrate takes the area and perimeter of the merged NWell outside
  the macros from the GDS, in the kit's NWell diode model at 1.2 V.
- The grid counts the overlap of VDD and VSS rails and straps on different layers and the facing
  edges of the two nets within 40 um on one layer, from the DEF's supply wiring, with the area
  and sidewall coefficients of the kit's Magic extraction rules. Signal wires between them are not
  counted as a shield.

.. list-table::
   :header-rows: 1

   * - part
     - pF
   * - logic cells, 66,692 with the scan flops (7,614 flops, 234 pF)
     - 581.7
   * - NWell, 1,197,621 um2 with a perimeter of 607,831 um
     - 258.3
   * - grid, of it 10.4 pF of overlap between Metal4, Metal5 and TopMetal1
     - 19.1
   * - fill cells, which have no devices
     - 0
   * - SRAM macros
     - not estimated
   * - total
     - 859

The same simulation gives 35.5 fF for a ``sg13g2_decap_8`` and 17.9 fF for a ``sg13g2_decap_4``,
so the fill of decap-drc-1 would add about 3.17 nF. By the typical Liberty it would also add
71 uW of leakage, where release-1 reads 15 uW for the whole block.

Not run
-------

- The kit's extra rules on the decap variant (about three hours on this die, see drc-extra-1).
- LVS, power, IR, timing and the rest of sign-off on the decap variant.
- A check of the capacitance estimate against an extraction of the whole block. The grid and
  well parts rest on the kit's extraction coefficients and diode model alone.
- Decap placed before the last detailed routing, as sign-off's closing notes suggest
  (``analyze_power_grid`` and ``insert_decap`` in ``PRE_DETAIL_ROUTE_TCL``). Decap placed after
  routing already passed both checks here, so that order was not needed.

Release 1.0 stays without decap. A later release can put the decap cells back into the flow's
fill list, since the fill stage and the ECO stage both place that list, and must then pass the
whole sign-off, the extra rules included. The comment in ``flow/config.mk`` is left as it stands,
because the release flow is not changed here, and it no longer matches a run.
