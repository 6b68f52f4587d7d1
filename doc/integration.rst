Integration notes
=================

``pts`` is a hard block of one flat level. The dock controller holds two
copies, one for each USB4 port, and each copy owns the 40 Gb/s return
direction of its port. Both copies are the same GDS, netlist and timing
model. ``make handoff`` collects the views of the signed-off database into
``build/handoff/pts`` with a manifest, checks their ports and reads the
constraints back (see `Views and their limits`_).

Every measured figure below comes from run 12, the release run of commit
8916029, and each table that holds such figures names its run. Run 12's
placement and clock tree are the same databases as run 9's, so the few
figures that were not read again in run 12 are given from run 9 and say
so. SRAM timing, power and IR drop rest on the kit's typical-only
fakeram views and are estimates wherever they appear.

Outline and placement
---------------------

The die is 242.352 x 177.120 um and the core is inset by 4.32 um on every
side (233.712 x 168.480 um). The 23 SRAM macros fill the north part of the
block, and the logic sits in a band along the south edge under its pins.

All four wide interfaces leave on the south edge, which must face the PHY.
Their order is frozen to match the transport switch: PHY, receive
transport, display, then PCIe, west to east, each bus with bit 0 westmost
and followed by its sideband and handshake. The block may be placed R0 or
R180, since both keep that order as seen from the neighbour that faces the
edge. A mirrored placement (MX or MY) reverses it and must not be used.
The routing layers keep their preferred directions only without a quarter
turn, so R90 and R270 are out as well.

.. list-table:: Pin placement, from the LEF of run 12 (pin centres from the die's south-west corner)
   :header-rows: 1

   * - edge
     - pins
     - layer, shape (um)
     - pitch (um)
     - first pin
     - last pin
   * - south, PHY
     - phy_tx_data[0:127], phy_tx_header[0:31], phy_tx_first, phy_tx_valid
     - M5, 0.024 x 0.288
     - 0.384
     - x = 14.412
     - x = 76.236
   * - south, receive transport
     - rxt_event_data[0:63], rxt_event_valid, rxt_event_ready
     - M5, 0.024 x 0.288
     - 0.384
     - x = 76.620
     - x = 101.580
   * - south, display
     - disp_pkt_data[0:63], disp_pkt_valid, disp_pkt_ready
     - M5, 0.024 x 0.288
     - 0.384
     - x = 101.964
     - x = 126.924
   * - south, PCIe
     - pcie_beat_data[0:255], pcie_beat_queue[0:3], pcie_beat_first,
       pcie_beat_valid, pcie_beat_ready
     - M5, 0.024 x 0.288
     - 0.384
     - x = 127.308
     - x = 227.916
   * - north, centre
     - clk_core, clk_tx, rst_core_n, rst_tx_n, scan_en, test_mode,
       scan_in[0:15], scan_out[0:15]
     - M5, 0.024 x 0.288
     - 0.768
     - x = 106.956
     - x = 135.372
   * - west, south end
     - clk_rx, rst_rx_n
     - M4, 0.288 x 0.024
     - 0.96
     - y = 6.492
     - y = 7.452
   * - east, south end
     - clk_pcie, rst_pcie_n
     - M4, 0.288 x 0.024
     - 0.96
     - y = 6.492
     - y = 7.452

That is 557 pins on the south edge, 599 signal pins in all, and the two
supply nets. ``pin_order.txt`` in the package gives the south order.

Signals are routed on M2 to M7 and clock nets on M5 to M7. M8 and M9 carry
only the power mesh. The LEF covers M1 to M9 with an obstruction over the
whole outline, so the chip can route nothing across the block. On M8 and M9
only the mesh straps are drawn, so a route over the block there would be
possible physically, but it needs another abstract and a chip-level DRC run,
and neither was done.

.. list-table:: Routed signal and clock wire by layer, run 12
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - wire (um)
     - 84,074
     - 180,626
     - 57,945
     - 54,054
     - 24,950
     - 2,694

Power
-----

The block has one supply net pair, VDD and VSS. Its supply pins are the 22
vertical M9 straps of its own mesh, 1.6 um wide on a 21.6 um pitch, which run
from y = 4.311 um to y = 172.809 um. The VSS straps start at x = 5.52 um and
the VDD straps at x = 7.92 um, each followed by ten more at the pitch.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - use
     - width, spacing, pitch (um)
   * - M1, M2
     - rails on every cell row
     - 0.018, \-, 0.54
   * - M5
     - straps over the logic
     - 0.12, 0.072, 5.4
   * - M5
     - straps over the SRAMs, to their M4 supply pins
     - 0.12, 0.072, 2.7
   * - M6
     - straps
     - 0.288, 0.096, 5.4
   * - M7
     - straps
     - 0.544, 0.16, 10.8
   * - M8, M9
     - mesh, the M9 straps being the supply pins
     - 1.6, 0.8, 21.6

The chip grid must reach every one of the 22 M9 straps. The static IR
analysis took VDD and VSS as ideal over all 11 strap shapes of each net, so a
strap left unconnected, or fed from one end only, gives more drop than the
figure below.

The specification allows 3% static drop per rail from the supply to the
cells, and drops of the chip and the block add. The block was closed against
the whole 3% at its own pins and used 1.44% in run 12, so the chip grid, from
its supply to these straps, must stay within the remaining 1.56% (9.8 mV of
0.63 V at SS). The block takes each SRAM at its full-rate power for this,
3 mW for each fakeram_256x64 and 1.5 mW for each of the others.

.. list-table:: IR drop and power, run 12 (estimates: SRAM power rests on the typical-only views)
   :header-rows: 1

   * - figure
     - value
   * - static IR drop at SS, VDD
     - 1.44% (9.10 mV), worst at u_replay.u_table.u_macro
   * - static IR drop at SS, VSS
     - 1.44% (9.05 mV)
   * - power at the workload, func mode, SS
     - 140.6 mW for one copy
   * - of which SRAM macros
     - 125.6 mW
   * - of which clock network
     - 6.1 mW
   * - of which leakage
     - 3.7 mW

Clocks
------

The four clocks enter on their own pins, and each has its own tree inside
the block.

* clk_core (937.5 MHz) comes from the transmit PLL.
* clk_tx (312.5 MHz) is the same PLL divided by three in the PHY. Its rising
  edge must coincide at the block's pins with every third rising edge of
  clk_core, its first edge on a clk_core edge. The constraints declare both
  from time zero, and every path between them is timed as a synchronous path
  of one clk_core period.
* clk_pcie (500 MHz) comes from the PCIe adapter and clk_rx (468.75 MHz)
  from the receive transport. Both are asynchronous to clk_core and to each
  other, and cross into clk_core only through the two asynchronous FIFOs and
  the reset handshakes.

The port budgets are counted from the mean clock arrival at the block's
registers, the figure that the signoff command measures midway between early
and late arrival. The chip tree must therefore treat each clock pin of the
block as one sink with that mean arrival as its insertion delay, and balance
it against the registers on the other side of each interface. The latest
sink and the skew are the block's own checks, on late arrivals with the 5%
OCV derate.

.. list-table:: Clock trees, run 12 (ps; port registers from run 9)
   :header-rows: 1

   * - clock
     - mean arrival SS / TT / FF
     - latest sink SS / FF
     - skew SS / FF
     - port registers, spread at SS
   * - clk_core
     - 235.3 / 185.2 / 159.9
     - 280.4 / 193.5
     - 63.2 / 47.1
     - 66, 15.2
   * - clk_tx
     - 220.6 / 167.8 / 139.6
     - 243.4 / 155.8
     - 10.2 / 10.1
     - 162, 5.8
   * - clk_pcie
     - 160.3 / 119.7 / 98.5
     - 180.5 / 115.2
     - 36.8 / 28.8
     - 263, 27.2
   * - clk_rx
     - 125.6 / 92.0 / 74.5
     - 138.7 / 83.8
     - 6.2 / 7.2
     - 54, 2.2

The spread of the port registers is the largest distance of one of them from
the clock's mean arrival. Between the clk_core and clk_tx registers that
trade data (154 and 165 of them) the skew was 40.7 ps at SS and 41.2 ps at
FF in run 12.

The chip must keep the clk_core and clk_tx pins aligned, because any skew
between them comes straight off the boundary paths below. With clk_core late
the clk_tx-to-clk_core hold margin shrinks, and with clk_tx late the
clk_core-to-clk_tx one. At FF the run 12 block leaves 11.8 ps for a late
clk_core and 29.9 ps for a late clk_tx.

.. list-table:: clk_core and clk_tx boundary, worst slack read back from the run 12 package (ps)
   :header-rows: 1

   * - paths
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - clk_core to clk_tx
     - +639.0
     - +57.5
     - +40.1
     - +29.9
   * - clk_tx to clk_core
     - +778.9
     - +75.9
     - +35.7
     - +11.8

The skew schedule (``skew_schedule.txt``) sets the clock offset of four
register groups against the mean late arrival of the unscheduled registers
of clk_core (253.7 ps at SS and 171.8 ps at FF in run 12). Only the SRAM
clock pins have an offset that is not zero. They
hang on an early branch near the clk_core pin, 75 ps ahead at SS, so that
the SRAM read paths gain that time and the macros' input hold at FF is
covered. Every port register is on the unscheduled tree, so the schedule
changes nothing at the pins and the chip needs no part of it. The package
carries the schedule and the SS and FF reports of built against written
offsets (``check_clock_SS_schedule.log``, ``check_clock_FF_schedule.log``),
so that a flat analysis at the chip can be matched to them. The FF offsets
are the SS ones scaled by the ratio of the mean latencies, 0.677 for
clk_core in run 12.

.. list-table:: Skew schedule against the built trees, run 12 (ps)
   :header-rows: 1

   * - group
     - pins
     - written at SS
     - built mean SS
     - built mean FF (scaled target)
     - worst pin off target SS / FF
   * - sram
     - 23
     - -75
     - -75.7
     - -54.8 (-50.8)
     - 14.8 / 10.0
   * - merge
     - 43
     - 0
     - +0.4
     - +1.5 (0)
     - 4.2 / 5.1
   * - grant
     - 73
     - 0
     - +3.3
     - +1.3 (0)
     - 8.7 / 5.8
   * - deficit
     - 196
     - 0
     - +4.7
     - +2.8 (0)
     - 9.7 / 6.8

Resets
------

Each of the four reset pins is active low, may be asserted at any time and
must stay low for at least 64 ns with all four clocks running. A clock may
stop while its reset is low, as when the PHY's PLL or the receive transport
loses lock, and the 64 ns then count from the time every clock runs again.
The block synchronizes both edges of each reset into every domain that it
clears, and the specification sets no order between the resets. The
testbench pulses each reset alone during traffic, in random order and phase,
and several together with one common release (all four, rst_pcie_n with
rst_rx_n, and rst_core_n with rst_tx_n). It also holds two, three or all
four resets for exactly the minimum length and releases them in every order,
with traffic running, and sweeps the last release across each core cycle of
a clk_pcie beat and a clk_rx event crossing into clk_core. After every such
trial each port's ready must return, and its first ready edge must carry a
transfer.

No port accepts a transfer while the logic behind it is in reset. Each ready
output falls within three cycles of its own clock after the reset pin falls,
from a register in that clock, and a transfer taken in those cycles is lost
with the logic that clears. :doc:`spec` and :doc:`interface` give the
details, each in its section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - ready outputs that fall
     - what clears
     - what keeps running
   * - rst_pcie_n
     - pcie_beat_ready
     - PCIe port and ingress FIFO, and a flit not yet complete
     - flits already queued are sent and acknowledged
   * - rst_rx_n
     - rxt_event_ready
     - receive port and event FIFO, with the events in it
     - everything else
   * - rst_tx_n
     - disp_pkt_ready, until the core sees the reset end
     - PHY port registers and the phase toggle (the PHY gets idle words),
       and every packet already granted
     - queues keep filling, and a dropped PCIe flit is replayed on timeout
   * - rst_core_n
     - all three
     - everything in clk_core, the buffer contents and both FIFOs
     - clk_tx registers, which send idle words

After rst_core_n, pcie_beat_ready and disp_pkt_ready return within a few
cycles of their own clock. rxt_event_ready stays low until the deferred-ack
table has finished its clear of 256 clk_core cycles, and rises 288 to
292 ns after the release. Events offered before then wait at the port.
:doc:`interface`, section Resets, gives the cycle counts.

The link also starts disabled after rst_core_n. New flits are queued but not
sent, and far-end acks are ignored. The far end must restart its receiver,
wait until no flit sent before the reset can still arrive, write SEQ_NEXT
with the sequence number it expects, and then set CTRL.link_enable. Without
the wait, a late flit from before the reset would be taken under a number
that the block gives again to a new flit.

Port timing
-----------

Every port is registered inside the block next to its pin, and every output
comes straight from a register. The budgets assume that the neighbour
registers its side too. For an input the outside figure covers the
neighbour's clock to output and the wire, and for an output the wire and the
neighbour's setup. Each budget is counted from the mean clock arrival at the block's
registers of that clock, with a minimum delay of 0 for hold. Every input is
driven by a BUFx2_ASAP7_75t_R and every output loaded with 5 fF.

.. list-table:: Port budgets and the worst slack read back from the run 12 package (ps)
   :header-rows: 1

   * - interface
     - clock
     - registers in the block
     - outside
     - left inside
     - setup SS
     - hold FF
   * - PHY out
     - clk_tx
     - u_tx_stage
     - 1,760
     - 1,344
     - +1,087.8
     - +36.8
   * - receive transport in
     - clk_rx
     - u_rx_events
     - 960
     - 1,109
     - +678.0
     - +15.3
   * - rxt_event_ready out
     - clk_rx
     - u_rx_events
     - 960
     - 1,109
     - +954.1
     - +58.5
   * - display in
     - clk_core
     - u_display_in
     - 530
     - 505
     - +127.5
     - +10.5
   * - disp_pkt_ready out
     - clk_core
     - u_display_in
     - 530
     - 505
     - +365.5
     - +50.7
   * - PCIe in
     - clk_pcie
     - u_pcie_ingress
     - 800
     - 1,140
     - +612.0
     - +10.5
   * - pcie_beat_ready out
     - clk_pcie
     - u_pcie_ingress
     - 800
     - 1,140
     - +930.7
     - +93.3

The display input is the tight one, since 530 ps of a 1,067 ps period are
outside. The hold figures take a minimum outside delay of 0, so a
neighbour's data may change no earlier than the block's mean arrival of that
clock. The display and PCIe inputs have the least margin beyond that,
10.5 ps each at FF.

The reset pins have no port budget. Inside, every path from a reset pin is
bounded by one clk_core period and its hold is not checked, because every
reset synchronizer releases on its own clock. In func mode the scan ports
are bounded the same way, since only the shift mode uses them.

Test
----

The block has 16 scan chains, each in one clock domain, so no lockup latches
are needed inside. Each chain starts at scan_in[n] and ends at scan_out[n].
The scan flops (SDFHx1) have only an inverted output, so every stage
inverts, and a bit shifted through a chain of odd length leaves inverted.

.. list-table:: Scan chains, run 12
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 9
     - clk_core
     - 610, except chain 4 with 611
   * - 10
     - clk_tx
     - 163
   * - 11 to 14
     - clk_pcie
     - 593, 593, 592, 593
   * - 15
     - clk_rx
     - 490

That is 9,125 scan flops. The reset synchronizers are not scanned. The
flop order of every chain is in ``scan_chains.txt`` of the package.

scan_en = 1 selects the scan input of every flop and opens the 22 clock
gates through their test enable. test_mode is on the interface for the
chip's test control but has no load inside the block, and shift does not
need it. Shift was closed at 100 MHz with all four clock pins driven by one
waveform from time zero and a tester budget of 4 ns on every timed port.
The worst shift-mode slack in run 12 was +5,172 ps for setup at SS and
+10.0 ps for hold at FF.

The chip is left with the test controller, the shift clock on all four clock
pins in phase, any chaining or compression of the 32 scan ports, and the
capture cycle. The block has no capture mode of its own, so capture timing
and pattern generation are the chip's.

Spare cells
-----------

Release 1.3 holds 832 spare cells in 64 clusters, each of a DFFHQNx2 flop
and twelve gates, with two TIELOx1 cells (see Spare cells in :doc:`spec`).
``make spares-handoff`` puts ``spares.txt`` into the package beside the
views. It has a line for every spare and tie cell:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - instance
     - name in the netlist and the DEF, ``spare_NN_FUNCTION`` or
       ``spare_NN_tieK``
   * - cell
     - library cell
   * - x_um, y_um
     - lower left corner of the placed cell
   * - cluster
     - ``spare_NN``, whose window and planned clock net are in
       ``eco/spares/clusters.txt``
   * - unit
     - the unit whose region the cluster serves
   * - tie_nets
     - the tie nets (``spare_NN_loK``) that hold the cell's inputs low, or
       for a tie cell its own net
   * - clock_net
     - for a spare flop, the clock net that already drives its clock pin
   * - state
     - from release 1.4: ``free``, or ``used`` and the release whose fix
       took the cell

A chip team that fixes the block in metal picks spares from the clusters
nearest the logic to change, and for a new state bit the flop of that unit's
cluster, which is already on a clock of the unit's domain. Each input that
the fix uses is taken off its tie net and joined to the design's net. The
rest of the cluster stays tied. Only signal wires and vias from V1 to M7
may change, and every cell, the fill and the power grid must stay as they
are, which the signoff command's [frozen] ``base_layers`` shows. A used
spare flop adds a register that is in no scan chain. The block's own check
(``make check-spares SPARES_USED=FILE``) must then be run with the list of
the spares that the fix took, one instance a line.

Release 1.4 took three spares: spare_50_inv and spare_50_buf in the
deferred-ack unit and spare_04_and2 in the receive-event unit (Metal-only
fix of release 1.4 in :doc:`spec`). Its package carries the spare list with
those three marked ``used 1.4``. Its masks differ from release 1.3 only on
M1, V1, M2, V2, M3, V3 and M4.

Release 1.5 took spare_23_inv in the framer's cluster and spare_35_or2 in
the scheduler's, and the tie cell spare_23_tie1, whose net now also holds
two framer gate inputs low (Metal-only fix of release 1.5 in
:doc:`spec`). Its spare list marks those three ``used 1.5``, and 827
spares stay free. Its masks differ from release 1.4 only on M1, V1, M2,
V2, M3, V3 and M4.

Views and their limits
----------------------

The views are written from the routed, filled database after its ECO
(``11_eco.odb``), one view per OpenROAD session. ``make handoff`` takes them
as they are and builds nothing. It stops unless the last sign-off run ended
in SIGNOFF PASS and every own check passed, the database is the one whose
hash the signoff report holds, no view is older than that database, and the
skew schedule gives every group the offset that the run's reports checked.
It then checks the ports of every view against the RTL top and the pin order
(``scripts/check_ports.py``) and reads the package SDC back on the package
netlist and SPEF in sta, one session for each mode and corner
(``scripts/handoff_timing.tcl``), which stops on a constraint that matches
nothing or sources a file. ``MANIFEST.txt`` records the commit, the sizes
and hashes of the files, the verdicts and these figures.

.. list-table::
   :header-rows: 1

   * - file
     - written by
     - covers
     - limits
   * - pts.gds
     - KLayout from the DEF, with the kit's cell GDS
     - layout
     - the three fakeram macros are empty cells, because the kit has no
       layout for them. The chip must merge the real SRAM layout.
   * - pts.lef
     - write_abstract_lef -bloat_occupied_layers
     - pins and blockages
     - M1 to M9 blocked over the whole outline. The four clock pins are USE CLOCK.
       No antenna data, since the kit has no antenna rules.
   * - pts_ss.lib, pts_tt.lib, pts_ff.lib
     - write_timing_model, one corner per session
     - func mode at SS, TT and FF
     - no shift-mode arcs and no power. VDD and VSS are pg_pins on a
       voltage map, and the area is the die's; the flow edits both into
       the writer's output. Arcs through the SRAMs rest on their
       typical-only views at every corner and are estimates.
   * - pts.v, pts_pg.v
     - write_verilog
     - logic, and logic with supplies
     - pts.v leaves out the tap, fill and decap cells, which have only
       supply pins
   * - pts.spef
     - OpenRCX with the kit's only RC rules (rcx_patterns.rules, model 0)
     - one extraction for every corner
     - no separate slow and fast RC. Coupling below 0.1 fF is grounded.
   * - pts_func.sdc, pts_shift.sdc
     - write_sdc after the mode's SDC is read on the database with pts.spef
       and the SS libraries
     - the block alone
     - the port budgets refer to one register clock pin in each clock
       (-reference_pin), the one nearest the mean arrival at SS. At TT
       and FF the signoff command picks its own, so the read-back differs
       from it by up to 0.4 ps (table below). The SDC names pins inside the
       block.

The Liberty models leave out the driving cell of every input, because the
chip puts its own driver in front of each port, and they were written with
the clocks propagated. They also carry their own clock-tree-path arcs, which
differ from the mean arrivals above (clk_core at SS from 139.5 to 253.9 ps
for a rising edge in run 9).

Not in the package: SRAM layout, timing beyond the kit's typical-only
fakeram views, the shift mode as a timing model, power
views and any UPF. The block has one supply, so no power intent is needed.

.. list-table:: Package SDC read back against the signoff command, worst slack, run 12 (ns)
   :header-rows: 1

   * - mode, corner
     - setup read back
     - setup signoff
     - hold read back
     - hold signoff
   * - func, SS
     - +0.024633
     - +0.024633
     - +0.027809
     - +0.027809
   * - func, TT
     - +0.237580
     - +0.237282
     - +0.016879
     - +0.016879
   * - func, FF
     - +0.292709
     - +0.292324
     - +0.009952
     - +0.009952
   * - shift, SS
     - +5.171973
     - +5.171973
     - +0.027809
     - +0.027809
   * - shift, TT
     - +5.323145
     - +5.323135
     - +0.016879
     - +0.016879
   * - shift, FF
     - +5.388422
     - +5.388539
     - +0.009952
     - +0.009952

At SS the read-back gives the signoff figures exactly, in both modes. The
other rows differ by at most 0.4 ps, only where the reference pin chosen at
SS is not the one the signoff command picks at that corner, so the signoff
figures are the ones that count.
