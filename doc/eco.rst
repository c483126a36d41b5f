Release 1.2 ECO
===============

This note describes the ECO of release 1.2, as run release-3 judged it. Its scripts, its
patches in ``eco/`` and the eco variant's sign-off configuration live at commit 0847a83, and
release 1.2 rebuilds from there (release notes, Release 1.2). The head's flow no longer applies
this ECO, since release 2.0 builds the same function from the RTL. The rules that any later ECO
follows stay in the specification (Spare cells, ECO rules).

Release 1.2 is a metal-only ECO on the routed release 1.1 database. It adds the input-held flag
(``STATUS`` bit 4) and makes ``ID`` bits 7:0 read 0x02, the register-map revision, which release
1.2 called the layout revision. The function is given in the interface note. Every cell of
release 1.1 stays where it is, with its master. The spare cells take new
connections, four pins of release 1.1 cells move to new nets (the D pins of ``response_data[0]``,
``[1]`` and ``[4]`` and the scan input of the flag's successor in its chain), and only the nets
that these pins leave or join are routed again.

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
``ID`` read condition swaps them. The patch is ten gates, two buffers and one register:

.. list-table::
   :header-rows: 1

   * - net
     - gate
     - inputs
   * - ``eco_clear_n``
     - NAND2
     - exec_write, status_address
   * - ``eco_clear_n_leg``
     - BUF
     - ``eco_clear_n``, the leg from the register file's decode to the flag's cluster
   * - ``eco_data_n``
     - INV
     - ``captured_data[4]``
   * - ``eco_clear``
     - NOR2
     - ``eco_clear_n_leg``, ``eco_data_n``
   * - ``eco_keep``
     - NOR2
     - flag Q_N, ``eco_clear``
   * - ``eco_keep_n``
     - INV
     - ``eco_keep``
   * - ``eco_hold_n``
     - NAND2
     - ``s_axis_tvalid`` after its port buffer, accept_n
   * - ``eco_hold_n_leg``
     - BUF
     - ``eco_hold_n``, the leg of about 410 um from the input stage to the flag's cluster
   * - ``eco_flag_next``
     - NAND2
     - ``eco_hold_n_leg``, ``eco_keep_n``
   * - ``eco_response_4``
     - MUX2
     - S status_read inverted, A0 flag Q, A1 the old D of ``response_data[4]``
   * - ``eco_revision_0``, ``eco_revision_1``
     - XOR2
     - the old D of ``response_data[0]`` and ``[1]``, id_read

The clear uses the register file's own write strobe (``state_q == EXECUTE`` and the captured
write bit), which also writes ``CONTROL`` and the other registers, so a write that a ring reset
abandons clears the flag exactly when it would have written any other register. ``EXECUTE``
lasts one cycle for every address but ``PATTERN_DATA``, so a clearing write has one cycle.

Taps
----

Synthesis kept no named net for the decodes, so ``scripts/eco_taps.py`` finds them by their
logic function. It simulates the cones of every register file and input stage register on the
release 1.1 netlist, with every combination of the captured address, the state, the write bit,
the ring-ready and abandon flags, ``s_axis_tvalid`` and ``u_input.ready_q``, and random values
on the other leaves. A net is taken when it equals the target, or its inverse, on all 32,768
patterns. A recoded state machine would match nothing and stop the finder. Where several nets
match (a net and its repair buffers), the ECO takes the one with a free load under the Liberty's
fanout limit of eight whose driver is nearest to the gate. Sign-off writes the netlist of the
ECO layout and proves it, register by register, against the patched RTL (check rtl) and against
the patched RTL resynthesized (check equiv), so a wrong tap or a swapped input fails there.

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
     - ``u_registers._0217_``, ``net7973``, ``net7974``, each with eight loads; inverted
       ``u_registers._0216_``, ``u_registers._0334_``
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
input buffer, and ``s_axis_tready``, which is ``u_input.ready_q`` through one output buffer, is
read through the input stage's own accept_n, so its output buffer and load are unchanged.

Spares and wiring
-----------------

``flow/eco_spares.tcl`` runs on a copy of the routed release 1.1 database (flow variant
``eco``). It takes stock of the free spares (every input on its cluster's tie net, no output
connected, not named in an earlier used-spare list) and gives each gate the free spare of its
kind nearest to the register or tap that it serves. The flag register takes the free spare
register nearest to ``response_data[4]``, and the gates that hold and read it fill its
cluster. The hold detection sits at the input stage, beside the
tapped nets, and the clear's decode beside the register file's write strobe. A gate or the flag
whose output reaches a load farther than the cluster pitch drives that leg through its own
cluster's buffer. The XORs go beside the registers that they feed. Our reach check counts a
cluster only while it has a free NAND, so the script counts a cluster's last free NAND a pitch
farther than it lies, and every cluster keeps one (on run eco-4, which used both of x0y4's, 29
ring registers lay beyond the pitch of a free NAND). A trial with the flag beside the input
stage (run eco-3) had a fast-corner hold of +0.078 ns at the flag, below the block's +0.089 ns,
against +0.182 ns beside the register file (run eco-1).

The flag register's other pins:

- ``RESET_B`` joins the nearest net of the reset tree of ``response_data[4]``, the core's
  synchronized reset, that has a free load.
- ``CLK`` joins the nearest leaf of the register file's clock tree with at most seven sinks,
  reached from the same root through buffers and an even number of inverters, so never behind a
  clock gate or on the falling edge.
- The register goes into the chain between two neighbours where it adds the least wire. Both
  are on the same clock root, the second takes its scan data straight from the first (no lockup
  latch or delay cell between them), and neither is a synchronizer stage. ``SCD`` takes the first
  one's Q, ``SCE`` the nearest scan enable net of the same tree with a free load, and the second
  one's ``SCD`` the flag's Q. The chain report is written again with the flag in its place.

Gates whose inputs leave a tie net free that pin, and the tie nets keep at most eight loads. No
changed net may end with more than eight loads. All changed nets lose their wires and are routed
again from new guides, so an untouched sink of a changed net (the six other sinks of the clock
leaf, say) gets new wire too; the clock check and sign-off's timing judge them again. The ECO
runs no placement, repair, antenna repair or fill, and sign-off's frozen check holds it to
that. The ECO writes ``spare_used.txt`` (each rewired pin of a spare, with its old and new net)
and ``eco_changes.txt`` (every pin that changed) next to ``spare_cells.txt``, and
``eco_nets.txt`` with the routed length of each changed net.

The choice on the release 1.1 database (run eco-5, the script of commit 0847a83):

.. list-table::
   :header-rows: 1

   * - item
     - choice
   * - flag register
     - ``spare_x0y4_reg1``, 50.6 um from ``response_data[4]``
   * - flag's gates and read
     - ``spare_x0y4`` NAND (one), NOR (two), INV (one), MUX and XOR
   * - hold detection
     - ``spare_x0y2_nand0`` and ``spare_x0y2_buf`` at the input stage
   * - clear's decode, ``ID`` bit 1
     - ``spare_x1y4`` NAND, INV, BUF and XOR
   * - clock
     - ``clknet_leaf_78__1673_``, 6 sinks before, its driver 14.8 um from the flag
   * - reset
     - ``net20096``, on the reset tree of ``response_data[4]``
   * - scan enable
     - ``net13446``
   * - chain
     - chain 0, between ``u_registers.captured_address[1]`` and ``u_registers.captured_write``,
       28.2 um more wire, 952 flops after (the other chains 951 and 952)

The flow wrote the list of used spares and their new connections to ``spare_used.txt`` in its
reports, and the release record gives it with the figures of each changed net.

Masks
-----

The ECO changes no base layer. In release-3 the 37 rerouted nets and one neighbour that the
router moved (``_1908_`` on Metal2) changed the wiring on Metal1 to Metal5 and Via1 to Via4
(``make eco-report``, layers.txt), so those nine masks change. TopVia1, TopMetal1 and every layer
below Metal1 keep release 1.1's shapes. An ECO held to fewer masks would need the router's layer
range narrowed for the changed nets only, which was not tried.

Checks
------

Sign-off judged the ECO layout as the ``eco`` variant of the configuration
(``signoff/eco.toml`` at commit 0847a83). Sign-off wrote the layout's netlist itself, and
compared it with the patched RTL resynthesized (check equiv, ``files.synth``) and with the
patched RTL (check rtl), register by register. The bench was the patched one. ``[frozen]`` held
the ECO layout to the release 1.1 layout's ports, placement, base layers, pins, pin order and
outline, and its goals were no cell added, removed, resized or moved. It did not freeze the
netlist, since four pins of release 1.1 cells move. Our own checks ran on the ECO layout and
read the used-spare list, so the flag was an ordinary scan flop and clock sink there, and the
used gates were no longer counted as free spares. ``make eco-report`` gave each changed net's
routed length, loads and worst slack at both corners, the flag's leaf, its hold and its chain
neighbours, the tie loads of the used clusters, the chain lengths, the antenna check and the
changed layers.

The TAP's ``IDCODE`` stays 0x1B5C1001. The ECO changes the register file only, and the
revision is read from ``ID``.
