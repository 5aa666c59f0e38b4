map_detector integration
========================

map_detector is one of the eight max-log-MAP detectors of the modem DSP. It
sits between carrier recovery and the FEC, takes 32 lanes of samples on the
west edge and hands LLRs out on the east edge, all on ``clk`` at 1.125 GHz.
Its settings are written over APB on ``pclk`` from the south edge. These notes
give what you need to place the block in the chip. The ports, registers and
framing are specified in the interface specification, and the function and
floorplan in the plan.

Every figure of a routed database is in a generated page, so that it follows
the database that the views come from:

=========================  ==================================================  ====================
Page                       Contents                                            Made by
=========================  ==================================================  ====================
``doc/pins.rst``           Every pin with its direction, edge, layer,          ``make pins-doc``
                           position and lane, and the supply pins
``doc/port_timing.rst``    Worst slack of each port group at SS and FF, and    ``make port-timing``
                           clock insertion and skew at the port registers
                           and over every register
``doc/power.rst``          Standard-cell power at idle, half rate and full     ``make power-doc``
                           load, the ratios against their limits and the
                           SRAM estimates
=========================  ==================================================  ====================

Each page names the run whose database it was made from. Open items of that
run stand in ``signoff/pending``.

Views
-----

===========  ===================================================================
View         Contents
===========  ===================================================================
GDS          Final layout with its filler cells. The SRAM cells are empty,
             since the PDK ships only their abstract
LEF          Abstract with the outline, every pin on its layer and edge, the
             supply pins on M9, and obstructions over every layer that carries
             wires (M1 to M9)
Liberty      Timing models at SS and at FF, each written in a session with its
             corner alone, from the ``func`` constraints without port drivers
             or loads. They hold the arcs of the routed block with its
             extracted parasitics: setup and hold of every input and clock to
             output of every output, against ``clk`` or ``pclk``
Netlist      Final Verilog netlist with the scan chains, without taps, fill
             and decap cells
SPEF         Extracted parasitics of the routed design
SDC          Constraints of the ``func`` and ``shift`` modes as sign-off reads
             them
===========  ===================================================================

``make views`` writes every view into ``build/views/`` from the final
database, and none is committed. ``make views-check`` then reads each one back
against the database and reports as it runs:

* The LEF, Liberty, netlist and SDC must have exactly the block's ports, with
  the same directions.
* Every LEF pin shape must lie on the layer and at the place of the database's
  pin, to 1.5 nm, the supply pins only on M9, and every wired layer must be
  obstructed.
* The Liberty arcs of a sample of 43 ports (lane inputs and LLR outputs of
  lanes 0, 15, 16 and 31, the valid and start pins, and APB ports) must lie
  within 1 ps of the block's own arcs. These are timed on the database with
  its SPEF, one corner a session, from an ideal clock edge without port
  drivers or loads.
* The GDS must hold the eight SRAMs and every filler cell of the database
  inside the die, and the SPEF must annotate every driver that has a load.

``make views-check-selftest`` shows each check failing on a bad view: a view
cut in half, a LEF pin moved by 10 um and a setup arc made 5 ps late.

Note that the Liberty models hold the nominal arcs. The tool that writes them
sets the mode's derates aside while it does, so the 5% OCV and the SRAM's 10%
derate are not in them. ``make views-check`` prints how far the block's own
arcs with those derates lie from the models at each corner. Until the models
carry the derates, either keep that amount as margin on the block's ports, or
time the boundary flat with the netlist and SPEF of the block.

Pins
----

=======  ==========================================================================
Edge     Pins
=======  ==========================================================================
West     ``clk`` at the south-west corner, then lanes 0 to 15 from south to north,
         ``cr_valid`` and ``cr_start``, then lanes 16 to 31. Each lane has its
         ``cr_i`` and ``cr_q`` bits adjacent
East     Lanes 0 to 15 from south to north, ``fec_valid`` and ``fec_start``, then
         lanes 16 to 31. Each lane has its ``fec_llr_i`` and ``fec_llr_q`` bits
         adjacent
South    ``rst_n``, the APB ports with ``pclk`` and ``presetn``, ``scan_en``,
         ``scan_in`` and ``scan_out``
North    none
=======  ==========================================================================

If your pins follow the same lane order, the lane buses need no crossing
between the blocks. The exact position and layer of every pin is in
``doc/pins.rst``, which also confirms the lane order on both edges.

Port timing
-----------

The budgets count from the mean clock arrival at the block's port registers,
not from the ``clk`` pin. Your own paths to and from the block are therefore
timed against the same mean arrival, and the block's clock insertion delay
adds nothing to them.

=====================================  ===================  ==================
Ports                                  Outside the block    Minimum delay
=====================================  ===================  ==================
``cr_*`` inputs                        360 ps input delay   0
``fec_*`` outputs                      400 ps output delay  0
APB inputs and outputs                 2 ns each way        0
``scan_*`` in the ``shift`` mode       2 ns each way        0
=====================================  ===================  ==================

Every ``cr_*`` input goes straight to a flop, and every ``fec_*`` and APB
output comes straight from a flop. The input and output port registers must
be held within 44 ps of their mean clock arrival at every corner. The worst
slack of each port group at SS and FF is in ``doc/port_timing.rst``.

Clock
-----

The core clock enters at the south-west corner. Insertion delay is counted
from the ``clk`` pin to every register and SRAM clock pin, at most 350 ps at
SS, and skew over the same pins is at most 80 ps. The insertion target lets
you balance the block with its neighbours. ``doc/port_timing.rst`` gives the
insertion at the input-stage and output-stage port registers and over every
register, at SS and FF, for ``clk`` and ``pclk``. ``pclk`` is asynchronous to
``clk``, and every crossing between them is inside the block.

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous at the pin. Each is
sampled by a two-flop synchroniser in its own domain, and ``presetn`` also in
the ``clk`` domain, so you need not release either in step with a clock. Hold each for at least 4 cycles of its own clock. A
reset of one domain leaves the other running, and the block drops transfers
and extends APB accesses until it is ready again. The time to ready and the
exact behaviour are given in the interface specification, section Resets.

APB registers
-------------

The block is an APB3 slave on ``pclk`` at 250 MHz with four registers
(LEVEL_OFFSET, OUTPUT_SHIFT, LANE_ENABLE and STATUS) and no wait states in
normal operation. An access to an unmapped address asserts ``pslverr``.
Settings reach the core in rounds across the clock crossing, and STATUS bit 0
(UPDATE_PENDING) tells you when the core holds what you wrote. The offsets,
reset values and fields are given in the interface specification, section
APB registers.

Scan
----

The block has 17 scan chains. Chains 0 to 15 are on ``clk`` and chain 16 is on
``pclk``, and in the ``shift`` mode both clocks run at 200 MHz. ``scan_en`` is
also the test enable of every clock gate, and must be 0 in the functional
mode. The scan flops have only an inverting output, so each chain inverts the
shifted data at every stage, which your pattern tool must allow for.
``scan_out`` is not defined in the functional mode.

Power pins
----------

VDD and VSS are brought out as straps of 1.6 um on M9, running north to south
over the whole block, 25 for each net, each net at a pitch of 10.8 um from
1.64 um. Connect your grid to them from above. Static IR drop inside the
block is held to 2% per rail, with the supplies ideal at the M9 pins. Run
release-1.3's sign-off read 1.06% (7.4 mV) on the worst rail (release 1.1:
1.10%, 7.7 mV, release 1.0: 1.16%, 8.1 mV). The chip's own grid must keep
its share of the drop on top of that.

Power
-----

The targets are at most 15% of full-load standard-cell power at idle and at
most 58% at half rate. ``doc/power.rst`` gives the power of each case at TT,
split into clock tree, registers, combinational logic and leakage, with the
ratios and the run that measured them.

Release 1.2 for the FEC
-----------------------

Release 1.2 changes only the lower limit of the LLRs at ``fec_llr_i`` and
``fec_llr_q``, from -32 to -31 (interface specification, section Output
beats). Your conversion from two's complement to sign and magnitude no
longer meets 100000, so it needs no clamp of its own. Beat order and timing,
OUT_DELAY, the reset values and the APB map are those of release 1.1, and so
are the pins, pin order and outline, which the ECO keeps exactly. Take the
views, the port timing and the power page of release 1.2 from its run,
because the ECO adds 192 cells ahead of the port registers and reroutes the
nets around them.

Release 1.3
-----------

Release 1.3 is a new layout of the RTL, with release 1.2's LLR range and
three changes to the settings crossing around the resets (interface
specification, sections APB registers and Resets). UPDATE_PENDING stays 1
through a core reset until the core has loaded a write made before or during
it. The core becomes ready at most 3 ``pclk`` plus 8 ``clk`` cycles after
``rst_n`` rises and takes no transfer before then. If ``presetn`` is low when
``rst_n`` rises, or falls after that before the core is ready, the bound runs
from the rise of ``presetn`` instead. If ``presetn`` is low when ``rst_n``
rises, the core becomes ready only after the APB reset has ended. The port list,
pin order and sides, port budgets and the APB map are unchanged. Take the
views, the pin table, the port timing and the power page of release 1.3 from
its run, since every cell and wire is laid anew.

What rests on estimates
-----------------------

* The SRAM has only a typical view. Every SRAM power figure is an estimate,
  and each SRAM counts as 6 mW at full load in the IR analysis.
* The SRAM's timing at SS and FF is its typical view with a 10% derate.
* The GDS holds no layout inside the SRAM cells.

Acceptance
----------

The hand-off is complete when the owners of carrier recovery, of the FEC and
of the chip accept the block against their own blocks. Each owner must
confirm the following.

=================  ===========================================================
Owner              Must confirm
=================  ===========================================================
Carrier recovery   Pin order and sides: lane l of your bus meets lane l of the
                   block, with lane 0 at the south end of the west edge. Port
                   timing: your launch into ``cr_*`` arrives within 360 ps of
                   the mean clock arrival
FEC                Pin order and sides on the east edge, lane 0 at the south
                   end. Port timing: your capture from ``fec_*`` allows 400 ps
                   from the mean clock arrival
Chip               Clock insertion: your tree is balanced to the block's
                   insertion delay of at most 350 ps. The supply straps on M9,
                   your share of the IR drop, and the OCV left out of the
                   Liberty models
=================  ===========================================================
