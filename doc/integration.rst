==========================================
Hongshui-NBLDPC decoder: integration notes
==========================================

The tape drive controller carries two ``nbldpc`` blocks, one for each head
group. Each is a hard block of 314.906 x 225.987 um with its detector port on
the west edge, its buffer-manager port on the east edge, and its clocks,
resets, register ring and test pins on the south edge. Signals use M1 to M7
only. The supplies come in on M9 straps that run over the whole block, with
M8 straps below them. This note says how the controller places and connects
the two instances, what it must meet at their ports, and what the hand-off
views contain.

Placement in the controller
===========================

Both instances are placed R0. The abstract declares no symmetry, so the views
are good for R0 only. In R0 the west edge of each instance faces its head
group's detector and the east edge faces the buffer manager. The two
instances can stand one above the other, which keeps both detector ports on
the west side and both buffer-manager ports on the east side. Each instance
then needs a channel below its south edge for the ring, clock, reset and test
wires.

The abstract obstructs M1 to M7 over the whole outline, so no top-level
signal crosses an instance. M8 and M9 over an instance carry its own supply
straps, which are pins of the abstract.

Register ring
=============

The two ring nodes are chained. Every request carries a hop count in its first
byte, which each node decrements as it forwards the packet, and the node that
receives a count of zero takes the access (Interface specification, Register
ring). The instances therefore need no strap to tell them apart.

=========================== ===========================
from                        to
=========================== ===========================
controller ring output      ``u_head0`` ``ring_in_*``
``u_head0`` ``ring_out_*``  ``u_head1`` ``ring_in_*``
``u_head1`` ``ring_out_*``  controller ring input
=========================== ===========================

A request with hop count 0 is taken by ``u_head0`` and one with hop count 1 by
``u_head1``. Replies pass the nodes downstream unchanged.

Each node forwards a packet six ``ring_clk`` cycles after its first byte
arrived, so a reply of ``u_head0`` reaches the controller six cycles later
than it would without ``u_head1``. The controller keeps one access in flight
and sends the next request after the reply of the last has returned.

Each ring port keeps 5.5 ns of the 10 ns period inside its block and leaves
4.5 ns outside, so the budgets alone do not show that a direct wire from one
block to the other fits. The top times that wire with the timing models of
both instances. In the load check's small top, which has no wire between the
instances, the views of run ``eco-cnu2`` gave 9.57 ns of setup slack on it
at the slow corner (9.6 ns in run ``grid-cnu2``).

Clocks and resets
=================

============== ============================ ==========================================
port           clock or reset               requirement at the top
============== ============================ ==========================================
``clk``        core clock                   1.0 GHz in the ``func`` and ``mbist``
                                            modes, 100 MHz in the ``scan`` mode. One
                                            clock can serve both instances.
``ring_clk``   register ring clock          100 MHz, asynchronous to ``clk``. One
                                            clock serves both nodes of the ring.
``rst_n``      core reset, active low       low for at least 40 ns with both clocks
                                            running. Each head group may have its own.
``ring_rst_n`` ring reset, active low       low for at least 40 ns with both clocks
                                            running. The controller sends no packet
                                            until three ``ring_clk`` cycles after it
                                            rises.
============== ============================ ==========================================

Both resets are asynchronous at the pins. Each passes a two-flop synchronizer
into every domain that it clears, which asserts and releases on that domain's
clock edge, and the 40 ns let both sides of the register crossing see it
(Design specification, Clocks and resets). In the ``scan`` mode the tester
drives ``clk`` and ``ring_clk`` in phase at 100 MHz and holds ``test_mode``
high, which takes the synchronizers out of the reset path. ``test_mode`` and
``scan_en`` are held low in functional operation.

Each instance has its own clock tree. The timing models carry its insertion
delay as the minimum and maximum clock tree path of ``clk`` and
``ring_clk``, so the top balances its own tree against those figures. In
the views of run ``eco-cnu2`` they are, for the rising edge:

=============== ================== ==================
clock           slow corner (ps)   fast corner (ps)
=============== ================== ==================
``clk``         333.6 to 441.7     211.3 to 295.3
``ring_clk``    73.4 to 84.0       47.8 to 55.7
=============== ================== ==================

Supplies and IR drop
====================

``VDD`` and ``VSS`` are straps 1.6 um wide on M9 that run the full height of
the block, one of each net every 21.6 um, and reach the north and south edges.
In the views of runs ``spread-cnu2``, ``grid-cnu2`` and ``eco-cnu2`` the first ``VSS`` strap starts at
x = 5.252 um and the first ``VDD`` strap at x = 8.452 um. The M8 straps below
them run east to west at the same pitch and are pins of the abstract too. The
top connects on M9, either by continuing the straps across the north and
south edges at the same pitch or by landing its bumps on them.
The platform gives M8 and M9 no resistance, so a top-level drop analysis needs
the extraction rules' values (``flow/layer_rc.tcl`` sets them for the
block).

The specification limits the static drop to 3% of each rail, and the drops of
the block and of the top add. Sign-off measures the block's drop with the supply
fed over its M9 straps, with 4 mW for each 256x128 macro and 2 mW for each 128x64 macro as
the specification assumes, so that figure is an estimate. The top's drop from
its bumps to the block's M9 pins may be at most 3% less the block's own drop.
With M5 straps of its own over every macro, run ``grid-cnu2`` read 2.27% on
``VDD`` and 2.25% on ``VSS``, worst at the output slots (estimates), so the
top may drop at most 0.7% of the supply from its bumps to the block's M9
pins. The SRAMs read at most 1.04%, and the densest cell region 0.85%.

Port timing budgets
===================

Each figure below is the share of the clock period that the block leaves
outside it, at the port. It is counted from the clock edge at the block's own
registers, taken at the register nearest the mean arrival of the clock (the
constraints name that register's clock pin as the reference pin). The top
therefore clocks its port registers at the block's mean insertion delay, and
the logic and wire between them and the block's pins must fit the figure. The
minimum delay is 0 on every port. The block meets hold for inputs that change
at the reference edge, and the top must meet hold for outputs of the block
that change as early as that edge.

==================== ==================================== ========= ============= ==============
interface            ports                                clock     input (ps)    output (ps)
==================== ==================================== ========= ============= ==============
detector             ``det_valid``, ``det_list``,         ``clk``   400           400
                     ``det_first``, ``det_last`` in,
                     ``det_ready`` out
buffer manager       ``bm_ready`` in, ``bm_valid``,       ``clk``   500           500
                     ``bm_data``, ``bm_last`` out
register ring        ``ring_in_valid``, ``ring_in_data``  ring_clk  4,500         4,500
                     in, ``ring_out_valid``,
                     ``ring_out_data`` out
test                 ``test_mode``, ``scan_en``,          ``clk``   450           450
                     ``scan_in`` in, ``scan_out`` out
==================== ==================================== ========= ============= ==============

These hold in the ``func`` and ``mbist`` modes, whose constraints are the same
file, with ``test_mode`` and ``scan_en`` held at 0. In the ``scan`` mode every
port, the resets included, has 4,500 ps outside the block at the 10 ns shift
period, each against its own clock. In the ``func`` and ``mbist`` modes the
reset pins are asynchronous, and the block bounds the wire from each pin to
its first synchronizer stage at 500 ps inside.

Every mode also assumes a ``BUFx4_ASAP7_75t_R`` driving each input, a load of
10 fF on each output, a clock uncertainty of 30 ps for setup and 8 ps for hold,
and an on-chip variation of 5% on cells and wires (10% on the macros, whose
views are typical only). The timing models are written without the driving
cell, so that the top applies its own drivers.

The flow holds every pin to the 320 ps slew limit with these loads, the
output ports included. Sign-off's electrical check reads the same 10 fF but
takes its limits from the Liberty pins, so it does not judge a port. A scan
chain ends wherever its last register lies, so the ECO gives an output above
its slew margin a ``BUFx4_ASAP7_75t_R`` beside the pin, which then drives the
port alone (``eco_out_*``). In run ``clean-cnu2``, before this step existed,
``scan_out[0]`` read 342.5 ps at the port, driven from 154 um away.

Pin order
=========

``flow/pin_sides.tcl`` places the pins from ``flow/pin_order.csv`` at the
floorplan. The west and east pins stand in one group each, in the order below
from the south end upward, at a height that the pin placer chooses near the
middle of the edge. The south pins stand in a
window 80 um wide about the core's centre line, in an order that the pin
placer chooses. Pins are at least 0.096 um apart.

===================== ===== ===== ===== =====
port                  width edge  order layer
===================== ===== ===== ===== =====
``det_valid``         1     west  1     M4
``det_ready``         1     west  2     M4
``det_first``         1     west  3     M4
``det_last``          1     west  4     M4
``det_list``          120   west  5     M4
``bm_valid``          1     east  1     M4
``bm_ready``          1     east  2     M4
``bm_last``           1     east  3     M4
``bm_data``           64    east  4     M4
``clk``               1     south any   M5
``rst_n``             1     south any   M5
``ring_clk``          1     south any   M5
``ring_rst_n``        1     south any   M5
``ring_in_valid``     1     south any   M5
``ring_in_data``      8     south any   M5
``ring_out_valid``    1     south any   M5
``ring_out_data``     8     south any   M5
``test_mode``         1     south any   M5
``scan_en``           1     south any   M5
``scan_in``           16    south any   M5
``scan_out``          16    south any   M5
===================== ===== ===== ===== =====

A bus takes consecutive pin slots, bit 0 first. The exact pin positions are
in the abstract LEF.

Macro placement
===============

The message banks line the north edge and the channel banks the south edge,
each row as four pairs whose pin edges face each other across a shared
channel, and neighbouring pairs stand back to back, two halos apart. North
macros are MY and R0, south ones R180 and MX, so that the read-data end of
every pin edge points at the central band. The space west of the rows holds
the detector writer next to the ``det_`` pins. The two output slots stand at
the east end on either side of the centre line, next to the ``bm_`` pins. Standard cells keep out of a halo of 2 um around every macro.
The table is written from the final database by ``make macro-placement``
(``scripts/write_macro_placement.tcl``). Coordinates are the lower-left
corner of each macro's outline in the block's own frame.

.. csv-table:: Macro placement
   :file: macro_placement.csv
   :header-rows: 2

BIST map
========

Four March C- controllers test the 18 macros, one controller for each
floorplan region, and a pass or fail bit for each macro is read over the ring
from the registers ``bist_fail_c``, ``bist_fail_m`` and ``bist_fail_o``
(Interface specification, Registers). The map below is read from
``doc/bist_map.csv``.

.. csv-table:: BIST map
   :file: bist_map.csv
   :header-rows: 1

Views
=====

``make views`` writes every view from the final database into
``build/views``, and then runs the load check. The timing models and the
SPEF of each corner come from an OpenROAD session of their own, because with
both corners loaded the fast model took the slow clock-to-output.

============================= ===========================================================
file                          contents
============================= ===========================================================
``nbldpc.gds``                the block's layout with fill, streamed by the flow. The
                              SRAM and register-file cells are empty, because their
                              views ship without a layout, so the top merges the
                              macros' own layouts.
``nbldpc.lef``                abstract: outline, every signal pin on its edge and layer,
                              ``VDD`` and ``VSS`` as pins on M8 and M9, and an
                              obstruction over the whole outline on M1 to M7.
``nbldpc_slow.lib``           timing model at SS, 0.63 V, 100 C: the port arcs listed
                              below against ``clk`` or ``ring_clk``, the clock tree
                              paths, and ``VDD`` and ``VSS`` as pg_pins.
``nbldpc_fast.lib``           the same at FF.
``nbldpc.v``                  simulation netlist, without taps, fill or decaps and
                              without supply connections.
``nbldpc_physical.v``         netlist with every physical cell and the ``VDD`` and
                              ``VSS`` connection of every cell, for LVS at the top.
``nbldpc_slow.spef``,         parasitics of the routed block, extracted in each
``nbldpc_fast.spef``          corner's session. The platform's extraction rules have
                              one process corner, so the two files carry the same
                              values.
``constraints/``              the constraints of each mode (``nbldpc_func.sdc``,
                              ``nbldpc_mbist.sdc``, ``nbldpc_scan.sdc``) and the
                              environment file that they all read. They are read
                              from the views folder, and they source the sign-off
                              command's ``sdc.tcl``, which finds the reference
                              register of the port budgets.
``check.txt``                 the lines of the last load check.
============================= ===========================================================

The timing models are written against the flow's constraints, which are the
functional mode with ``scan_en`` left free and hold checked on the reset pins
for the sake of the scan mode. The models therefore carry:

* setup, hold and clock-to-output arcs of the detector, buffer-manager and
  ring ports, and of ``scan_in`` and ``scan_out`` at 1.0 GHz,
* hold arcs only for ``scan_en``, and no arc for ``test_mode``, which is held
  at 0,
* setup and hold arcs of ``rst_n`` and ``ring_rst_n`` against both clocks.
  These matter only in the scan mode, since both resets are asynchronous in
  functional operation.

The shift at 100 MHz is judged on the block with the ``scan`` mode's
constraints and has no model of its own.

Load check
----------

``make views-check`` reads the views in OpenROAD sessions that have only the
views and the platform's files:

* the abstract stage reads the platform's technology, cell and macro LEFs and
  the abstract, and compares its pins with the ports of the simulation netlist
  and with ``flow/pin_order.csv`` (edge and layer of every pin), its supply
  pins (M8 and M9) and its obstructions (M1 to M7). It reads both timing
  models with the cell and macro libraries of their corners, compares their
  pins with the netlist and looks for the two pg_pins. It then links two
  instances under a small top (``tests/cases/views_top.v``) with the ring
  chained as above, and requires every arrival at the fast corner to be below
  90% of the slow one, on the ``bm_valid`` and ``det_ready`` outputs and on
  the ring wire from ``u_head0`` to ``u_head1``;
* one netlist stage for each mode links the simulation netlist with the cell
  and macro libraries of both corners, requires a Liberty cell at each corner
  for every master, counts the physical cells and supply ports of the physical
  netlist, and reads the mode's constraints from the views folder. The
  ``func`` session also reads both SPEF files and requires every driver to be
  annotated, except the outputs of the clock tree's dummy loads, which drive
  no net.

A stage fails on a missing or empty view, a load error, and any warning that a
load of a view prints, since OpenSTA only warns about an object that a
constraint names and the netlist lacks. ``make views-check-selftest`` spoils
one view at a time in a linked copy of the folder (the cases
``tests/cases/views_*_*.sh``) and requires the check to fail on each, with
the failure that the case names.

On the views of runs ``spread-cnu2``, ``grid-cnu2`` and ``eco-cnu2`` every stage passed.
On ``spread-cnu2`` the ``func`` session had first failed on 1,547 drivers without parasitics, all of them outputs of
the clock tree's dummy loads, and the count now leaves out a driver that has
no net. Of the self-test's cases, ``views_netlist_misspelt_port`` stays a
listed miss: OpenSTA stops on the misspelt bus pattern ``det_lists[*]`` with
a conversion error (``stoi``) before it can warn, so the check fails, but not
with the failure that the case names. The case with a misspelt one-bit port
covers the warning.

The check does not simulate the netlist, read the GDS beyond its presence,
compare the GDS with the abstract or the netlist (LVS), link the physical
netlist, check the order of the pins along an edge, or compare the timing
models with timing of the flat block. The ``mbist`` and ``scan`` sessions read
their constraints without parasitics. The sign-off command judges the block's
own timing, layout and LVS.

Estimates
=========

The SRAM and register-file views of the platform are typical only and are
read at both corners. Every figure that rests on them is an estimate: the
block's timing at a macro pin, its power, and its IR drop, which also assumes
the specification's 4 mW and 2 mW a macro. No port path passes through a
macro, since every macro sits behind the registers of its wrapper (Design
specification, Memories), so the port arcs of the timing models do not rest
on the macro views.
