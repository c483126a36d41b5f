bsync integration notes
=======================

``bsync`` is the burst synchronizer of one diversity channel of the demodulator. It is
delivered as a flat hard block in IHP SG13G2 with 11 SRAM macros and about 60,000 cells,
clocked at 117.5 MHz. It uses Metal1 to TopMetal1 and leaves TopMetal2 to the chip's grid.
Its function is given in the bsync specification, and its ports and registers in the
bsync interface.

The outline follows the cell area of the synthesized netlist and is fixed at RTL freeze.
Until then the sizes and positions below come from the trial synthesis and will move with
the next netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - trial floorplan
   * - die
     - 2,238.24 x 1,409.94 um
   * - core
     - 2,219.04 x 1,387.26 um, 9.60 um in from the west and east edges and 11.34 um from
       the south and north edges
   * - layers
     - Metal1 to TopMetal1, signal routing on Metal2 to TopMetal1
   * - TopMetal2
     - not used by the block
   * - macros
     - eight RM_IHPSG13_1P_512x32_c2_bm_bist and three RM_IHPSG13_1P_256x32_c2_bm_bist

Signal pins
-----------

The pins are fixed at the floorplan in bus order. Each is 0.72 um deep and 0.20 um wide on
the die edge. The positions are pin centres in die coordinates, listed from south to north on
the west and east edges and from west to east on the south edge.

.. list-table::
   :header-rows: 1

   * - group
     - ports, in order
     - edge
     - layer
     - pitch (um)
     - position (um)
   * - sample input
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tdata[0]`` to
       ``[15]``
     - west
     - Metal3
     - 2.52
     - y 543.48 to 588.84
   * - ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``,
       ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``
     - west
     - Metal3
     - 2.52
     - y 895.44 to 943.32
   * - output
     - ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``,
       ``m_axis_tdata[0]`` to ``[31]``
     - east
     - Metal3
     - 0.84
     - y 661.08 to 690.48
   * - clock, reset and test
     - ``core_clk``, ``core_rst_n``, ``test_clk``, ``test_mode``, ``scan_en``,
       ``tap_trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``
     - south
     - Metal2
     - 1.92
     - x 9.60 to 55.68

The sample input faces the decimator and the output faces the decoder across the die. The
timing budgets outside the block are given in the bsync specification (section Port
budgets), counted from the mean clock arrival at the port registers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - pin
     - drives
   * - ``core_clk``
     - 117.5 MHz (8.51 ns)
     - first pin on the south edge, at the south-west corner
     - the core tree, through a clock mux that selects ``test_clk`` while ``test_mode`` and
       ``scan_en`` are both high
   * - ``ring_clk``
     - 25 MHz, asynchronous to ``core_clk``
     - west edge, first of the ring pins
     - the ring tree, through a clock mux that selects ``test_clk`` while ``test_mode`` is
       high
   * - ``test_clk``
     - 20 MHz
     - south edge, third pin
     - the TAP, both trees in scan shift and the ring tree in capture

The chip's distribution delivers ``core_clk`` to the south-west corner. Inside the block the
tree is held to an insertion delay of at most 3.0 ns from the pin and a skew of at most
0.6 ns at all corners. In run signoff-6 the insertion delay of ``core_clk`` was 1.96 to 2.33
ns at the slow corner and 0.85 to 1.06 ns at the fast corner, which the chip's balancing can
take as the block's latency until the timing views exist.

Resets
------

The three resets are active low. Each asserts asynchronously and is released through a
two-stage synchronizer on its own clock, so its clock must run while it is released. Each
reset alone is defined in the bsync specification (section Clocks, resets and test).

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - while asserted
   * - ``core_rst_n``
     - ``core_clk``
     - datapath and registers cleared, ``s_axis_tready`` and ``m_axis_tvalid`` low, ring
       requests to the block answered with status 3
   * - ``ring_rst_n``
     - ``ring_clk``
     - ring node idle, bursts go on
   * - ``tap_trst_n``
     - ``test_clk``
     - TAP in Test-Logic-Reset, a running MBIST aborted

At power-up we release them in the order core, ring, TAP, with the clocks running:

#. Release ``core_rst_n``, so that the core is ready when the ring comes up. While the core
   is in reset the node answers each request to the block with status 3, and the host must
   send it again.
#. Release ``ring_rst_n``. The node takes a packet only after ``ring_in_valid`` has been low
   for a cycle.
#. Release ``tap_trst_n`` with ``tap_tms`` high, and hold ``tap_tms`` high for two
   ``test_clk`` edges after it rises. The TAP's synchronizer ignores those edges.

Because each reset is defined alone, another order also works. The testbench releases them
in the order TAP, ring, core and waits 20 core cycles before its first ring access.

Supply
------

VDD and VSS each have five TopMetal1 pins on the north edge of the die, 8 um wide and 10 um
deep, on straps of the block's grid. The chip's TopMetal2 rails must pass over them and
connect to them. Nothing of ``bsync`` is drawn on TopMetal2, which leaves that layer free
for the chip's grid over the whole block.

.. list-table::
   :header-rows: 1

   * - rail
     - pin centres, x in die coordinates (um)
   * - VDD
     - 212.99, 656.75, 1,100.51, 1,544.27, 1,988.03
   * - VSS
     - 249.97, 693.73, 1,137.49, 1,581.25, 2,025.01

The grid is sized for an assumed 60 mW at workload power. That is 50 mA a rail, 10 mA a pin,
at the 1.2 V typical supply, and 62.5 mA a rail, 12.5 mA a pin, at 1.25 times. The workload
power measured in the first full sign-off run will replace the assumption.

The static drop limit is 2% of the 1.08 V slow supply, 21.6 mV, at 1.25 times workload
power. ``bsync`` is flat, so it takes the whole 21.6 mV, counted from its ten pins. Any drop
in the chip's rails up to the pins is not part of it and must be budgeted by the chip.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``core_clk``, ``ring_clk``, and ``test_clk`` for the TAP
   * - scan shift
     - 1
     - 1
     - ``test_clk`` at all scanned registers, 20 MHz
   * - capture
     - 1
     - 0
     - launch and capture pulses on ``core_clk`` at 117.5 MHz from the chip's clock
       controller, ``test_clk`` for the ring registers and the TAP
   * - MBIST
     - 0
     - 0
     - as functional, started through the TAP

At-speed test is launch-on-capture. ``scan_en`` must fall before the launch pulse and stay low through
the capture, so it is never timed at speed. Eight chains run from ``scan_in[i]`` to
``scan_out[i]``. In the trial netlist they hold 7,028 flops, 878 or 879 a chain, so a load
takes 879 shift cycles, about 44 us at 20 MHz. The chains are stitched at placement, and the
synthesized netlist has ``scan_out`` tied low. The flow writes the chain order with the
placed design. A chain that passes between the core and ring trees does so through a
lockup latch.

- The TAP is not on a chain, so that it works while the chains shift.
- While ``test_mode`` is high the reset synchronizers are bypassed, so the reset pins act
  directly on their registers and must be held high during shift.
- While ``test_mode`` is high the macros are held idle, so scan does not test them. MBIST
  does.

Memory BIST
-----------

The host runs MBIST through the TAP. The ``MBIST`` instruction (code 1000) selects a 13-bit
register. Setting bit 0 with Update-DR starts the test, and Capture-DR returns ``done`` in
bit 1 and the fail flag of each macro in bits 12:2. Clearing bit 0 before ``done`` aborts.
On a start the block finishes the open capture, holds new ones and waits until the datapath
is idle. The test runs one sample-buffer bank at a time with at most one of the smaller
macros, so its current stays below the functional peak.

MBIST writes all 11 macros, the reference store included. The registers keep their values,
but both pattern sets are lost, so the host must load them again over the ring after the
test. The capture sequence number restarts at 0.

Register ring
-------------

``bsync`` is one node of the chip's register ring. ``ring_in_data`` and ``ring_in_valid``
come from the previous node, and ``ring_out_data`` and ``ring_out_valid`` go to the next.
A packet is seven bytes, and a request with a hop count of zero is taken by this node.
Other requests are passed on with the count decremented and responses unchanged, after two
register stages. The host must keep one request in flight on the ring. A request for this
node that arrives while its previous access is open is dropped without a response, and a
packet that arrives while the node sends a response is dropped. The packet format, the
registers and the status codes are given in the bsync interface (section Register ring).

Hand-off views
--------------

``make gds`` builds the layout to GDS, and ``make signoff`` then runs the whole sign-off on
it. The abstract and the timing views are not built yet.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - now
   * - GDS
     - the block's layout merged with the SRAM layouts
     - ``make gds``, in ``6_final.gds`` of the flow's results
   * - LEF
     - abstract with outline, pins and obstructions on Metal1 to TopMetal1
     - not built
   * - Liberty
     - timing model at the slow and fast corners
     - not built
   * - netlist
     - the final Verilog netlist and the LVS netlist
     - the final Verilog netlist in ``6_final.v`` of the flow's results (``make gds``). The
       LVS netlist is extracted by sign-off's lvs check in its own folder and not kept.
   * - SPEF
     - extracted parasitics
     - the flow's ``6_final.spef`` at the nominal rules; sign-off extracts its own corners
   * - SDC
     - constraints for the functional, shift, capture and MBIST modes
     - the mode constraints exist in the source. They read a procedure of the installed
       sign-off command to set the port budgets, so a copy that stands alone is not built.
   * - IR and electromigration reports
     - the reports with the workload that drove them
     - ``make signoff``: sign-off's ir folder and ``build/checks/em/report.txt``, which names
       the workload (``test=sustained``, the overlap window) and its power
