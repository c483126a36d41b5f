Release 1.2 ECO
===============

Release 1.2 is a metal-only ECO on the routed release 1.1 database. It adds the input-held flag
(``STATUS`` bit 4) and makes ``ID`` bits 7:0 the layout revision (0x02). The function is given
in the interface note, and the rules that any ECO follows are in the specification (Spare cells,
ECO rules). Every cell of release 1.1 stays where it is, with its master. Only spare cells change
their connections, and only the nets that they touch are routed again.

Function in gates
-----------------

The register file's new bit is

.. code-block:: text

   held_q <= (s_axis_tvalid & ~s_axis_tready) | (held_q & ~clear)
   clear   = state_q == EXECUTE & captured_write & captured_address == STATUS & captured_data[4]

with the core's synchronized reset. ``response_data[4]`` loads ``held_q`` on a ``STATUS`` read,
and ``response_data[1:0]`` load 2'b10 instead of 2'b01 on an ``ID`` read. In release 1.1,
status bit 4 reads 0, so on a ``STATUS`` read the old D of ``response_data[4]`` is 0 and a mux
can replace it. On an ``ID`` read the old D of bits 1 and 0 is 0 and 1, so an XOR with the
``ID`` read condition swaps them. The patch is ten gates and one register:

.. list-table::
   :header-rows: 1

   * - net
     - gate
     - inputs
   * - ``eco_clear_n``
     - NAND2
     - exec_write, status_address
   * - ``eco_data_n``
     - INV
     - ``captured_data[4]``
   * - ``eco_clear``
     - NOR2
     - ``eco_clear_n``, ``eco_data_n``
   * - ``eco_keep``
     - NOR2
     - flag Q_N, ``eco_clear``
   * - ``eco_keep_n``
     - INV
     - ``eco_keep``
   * - ``eco_hold_n``
     - NAND2
     - ``s_axis_tvalid`` after its port buffer, accept_n
   * - ``eco_flag_next``
     - NAND2
     - ``eco_hold_n`` (through the cluster buffer), ``eco_keep_n``
   * - ``eco_response_4``
     - MUX2
     - S status_read, A0 the old D of ``response_data[4]``, A1 flag Q
   * - ``eco_revision_0``, ``eco_revision_1``
     - XOR2
     - the old D of ``response_data[0]`` and ``[1]``, id_read

Taps
----

Synthesis kept no named net for the decodes, so ``scripts/eco_taps.py`` finds them by their
logic function. It simulates the cones of every register file and input stage register on the
release 1.1 netlist, with every combination of the captured address, the state, the write bit,
the ring-ready and abandon flags, ``s_axis_tvalid`` and ``u_input.ready_q``, and random values
on the other leaves. A net is taken when it equals the target on all 32,768 patterns. Where
several nets match (a net and its repair buffers), the ECO takes the one whose driver is nearest
to the gate. Sign-off's equivalence check against the patched RTL then proves the result.

.. list-table::
   :header-rows: 1

   * - role
     - function
     - nets on release 1.1
   * - exec_write
     - ``state_q == EXECUTE & captured_write``
     - ``u_registers._0103_``
   * - status_address
     - ``captured_address == 8'h02``
     - ``u_registers._0021_``
   * - status_read
     - exec, read, address 0x02, ring ready, not abandoned
     - ``u_registers._0217_``, ``net7973``, ``net7974``
   * - id_read
     - the same at address 0x00
     - ``u_registers._0213_``, ``u_registers._0214_``
   * - accept_n
     - ``~(s_axis_tvalid & u_input.ready_q)``
     - ``u_input._0033_``, ``net15431``
   * - valid
     - ``s_axis_tvalid`` after its port buffer
     - ``net8727``

``captured_data[4]`` and the D nets of ``response_data[0]``, ``[1]`` and ``[4]`` are found by the
registers' names. The ECO taps neither port. ``s_axis_tvalid`` gains one NAND input behind its
input buffer, and ``s_axis_tready`` is read through the input stage's own accept_n, so its
output buffer and load are unchanged.

Spares and wiring
-----------------

``flow/eco_spares.tcl`` runs on a copy of the routed release 1.1 database (flow variant
``eco``). It takes stock of the free spares (every input on its cluster's tie net, no output
connected, not named in an earlier used-spare list) and gives each gate the free spare of its
kind nearest to the register or tap that it serves. The flag register takes the free spare
register nearest to ``response_data[4]``, and the flag's gates then fill its cluster. A gate
whose output reaches a load farther than the cluster pitch drives that leg through its own
cluster's buffer.

The flag register's other pins:

- ``RESET_B`` joins the reset net of the nearest register file register with a reset, which is
  the core's synchronized reset.
- ``CLK`` joins the nearest leaf of the register file's clock tree with at most seven sinks,
  reached from the same root through buffers and inverters only, so never behind a clock gate.
- The register goes into the chain between two neighbours where it adds the least wire. Both
  are on the same clock root, the second takes its scan data straight from the first (no lockup
  latch or delay cell between them), and neither is a synchronizer stage. ``SCD`` takes the first
  one's Q, ``SCE`` the second one's scan enable net, and the second one's ``SCD`` the flag's Q.
  The chain report is written again with the flag in its place.

Gates whose inputs leave a tie net free that pin, and the tie nets keep at most eight loads. All
changed nets lose their wires and are routed again from new guides. The ECO writes
``spare_used.txt`` (each rewired pin of a spare, with its old and new net) and ``eco_changes.txt``
(every pin that changed) next to ``spare_cells.txt``, and ``eco_nets.txt`` with the routed length
of each changed net.

The choice on the release 1.1 database (run eco-1):

.. list-table::
   :header-rows: 1

   * - item
     - choice
   * - flag register
     - ``spare_x0y4_reg1``, 50.6 um from ``response_data[4]``
   * - gates of the flag
     - ``spare_x0y4`` NAND, NOR, INV (two each), MUX, XOR
   * - hold detection
     - ``spare_x0y2_nand0`` and ``spare_x0y2_buf`` beside the input stage, one leg of about
       400 um to the flag's cluster
   * - ``ID`` bit 1
     - ``spare_x1y4_xor``
   * - clock
     - ``clknet_leaf_78__1673_``, 6 sinks before, its driver 14.8 um from the flag
   * - reset
     - ``net14922``, the register file's reset
   * - chain
     - chain 0, between ``u_registers.captured_address[1]`` and ``u_registers.captured_write``,
       28.2 um more wire, 952 flops after (the other chains 951 and 952)

Checks
------

Sign-off judges the ECO layout as the ``eco`` variant of the configuration
(``signoff/eco.toml``): the patched RTL, resynthesized, is ``files.synth`` for the equivalence
check, the patched RTL and bench are the design, and ``[frozen]`` holds the release 1.1 database
to its ports, placement, base layers, pins, pin order and outline. Its goals are no cell added,
removed, resized or moved. Our own checks read the used-spare list, so the flag is an ordinary
scan flop and clock sink there, and the used gates are no longer counted as free spares.
