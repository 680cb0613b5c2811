Integration notes
=================

The block ``ceq`` is the SC-FDMA uplink channel estimator and MMSE-IRC
equalizer of one sector, a flat ASAP7 macro of 242.622 by 194.940 um with six
SRAM macros inside. The SoC places three copies. Each copy takes a 128-bit
AXI4-Stream of received elements from the front-end buffer on its west edge,
returns a 64-bit AXI4-Stream of equalized elements on its east edge, and is
configured over AXI4-Lite on its north edge. What happens at the ports is
specified in the Caserta-CEQ interface document, and the design itself in
the Caserta-CEQ specification.

The hand-off views in ``views/`` are those of run ``slew_s18``
(``runs/slew_s18.rst``): the ``make views`` of its ``make signoff`` of
commit ecb2f4c, on the RTL of commit e5b231a, committed at b9b5896. The
views check ran on its final database and views and passed. The figures
below that name ``release_s15`` (release 1.2, ``runs/release_s15.rst``,
``runs/reports_release_s15.rst``) were measured on that run's database and
views and were not measured again on ``slew_s18``'s, whose ECO stage and
later stages differ; its stages up to route are those of a rebuild of the
same inputs. Every measured figure below names the run that made it.
Constraint values are those of the constraint files and are not
measurements.

Clocks
------

The block has two clock inputs. ``s_axil_aclk`` is ``clk`` divided by two in
the SoC, with rising edges aligned, so every path between the two domains is
an ordinary timed path with no synchronizer. Because the SoC makes
``s_axil_aclk`` in a flop, it reaches its pin later than ``clk`` reaches its
own. The functional constraints give ``s_axil_aclk`` a source latency of
35 ps early and 110 ps late, which covers the divider's 35 to 50 ps at FF
and about 75 to 110 ps at SS, and the block was closed against that whole
range. Hold between the domains is checked with the early bound and setup
with the late one.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 28 24

   * - Port
     - Frequency
     - Period
     - Arrival at the pin
     - Uncertainty, setup / hold
   * - ``clk``
     - 1,105.92 MHz
     - 904.22 ps
     - reference
     - 27 ps / 8 ps
   * - ``s_axil_aclk``
     - 552.96 MHz
     - 1,808.44 ps
     - 35 to 110 ps after ``clk``, at every corner
     - 27 ps / 8 ps

The SoC must keep the arrival of ``s_axil_aclk`` at its pin within 35 to
110 ps after that of ``clk`` at every corner. The block's Liberty views do
not contain the paths between the two domains, so no path of an SoC timing
run checks this window. The SoC's clock design has to hold it, and it can be
measured as the difference of the arrivals at the two pins.

Inside the block the ``s_axil_aclk`` tree is built so that its mean arrival,
plus the middle of the window (72.5 ps), equals the mean arrival of ``clk``.
The project's clock check measured the trees of ``release_s15`` on the
extracted wires, from each clock pin to the registers:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (run ``release_s15``)
     - Corner
     - ``clk``
     - ``s_axil_aclk``
   * - insertion, min / mean / max
     - SS
     - 385.0 / 396.8 / 413.0 ps
     - 319.5 / 323.1 / 326.1 ps
   * - insertion, min / mean / max
     - FF
     - 236.5 / 247.4 / 260.5 ps
     - 187.0 / 189.6 / 191.9 ps

With 72.5 ps of source latency added, the mean arrival of ``s_axil_aclk``
lies 1.2 ps before that of ``clk`` at SS and 14.7 ps after it at FF, inside
the check's bound of 37.5 ps, half the width of the window (run
``release_s15``).

The clock gating of the block is its own. Four root clock gates stop the
estimation units, the inversion engine, the weight engine and the equalizer
when no slot is scheduled, so the SoC needs no gate in front of either clock
pin. In the test modes both clock pins take the same 10 ns tester clock, as
the section Scan describes.

Resets
------

Each reset is active low, asserted asynchronously and released synchronously
inside the block by a synchronizer of its own clock. The synchronizer output
follows the input at the second rising edge of the clock after it falls and
at the fourth rising edge after it rises. The clocks must therefore run while
a reset is asserted. The minimum lengths below are derived in the
specification, section Clocking and resets, and the port behaviour is given
in the interface document, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``rst_n``
     - ``s_axil_aresetn``
   * - clock
     - ``clk``
     - ``s_axil_aclk``
   * - minimum length
     - 32 ``clk`` cycles
     - 16 ``s_axil_aclk`` cycles
   * - need inside the block
     - 7 ``clk`` edges clear the core from any state
     - 8 ``s_axil_aclk`` cycles for the slave and the core's answer
   * - timing of the input
     - at most 904.22 ps from the pin to the synchronizer, no hold or
       removal check
     - at most 1,808.44 ps, no hold or removal check
   * - ports during the reset
     - ``s_axis_re_tready`` and ``m_axis_eq_tvalid`` low, core-space
       accesses refused, ID and AXSTAT served
     - AXI4-Lite handshakes low
   * - after the reset
     - a waiting core-space access is accepted within 5 ``s_axil_aclk``
       cycles
     - the core has run on with its registers and table

Either reset may be asserted alone or together with the other, at any time,
also in mid-traffic. The core reset also holds every root clock gate open
until four cycles after it ends, so that every gated flop takes its
synchronous reset.

Port budgets
------------

Each input and output delay below is the share of the cycle that lies
outside the block. The block uses the rest, less the uncertainty. Every
budget counts from the mean clock arrival at the block's registers of its
clock, and not from the clock pin, and the constraints name the register
nearest that mean as the reference pin. For ``clk`` that mean lies 396.8 ps
after the pin at SS and 247.4 ps at FF (run ``release_s15``). A neighbour whose
registers are clocked with the same insertion delay sees the budgets as
written. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 36 12 11 11

   * - Interface
     - Ports
     - Clock
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
   * - RE stream
     - ``s_axis_re_tdata``, ``tvalid``, ``tlast``, ``tuser`` in, ``tready``
       out
     - ``clk``
     - 360 / 0
     - 360 / 0
   * - equalized stream
     - ``m_axis_eq_tdata``, ``tvalid``, ``tlast`` out, ``tready`` in
     - ``clk``
     - 405 / 0
     - 405 / 0
   * - AXI4-Lite
     - every ``s_axil_`` port except the clock and reset
     - ``s_axil_aclk``
     - 900 / 0
     - 900 / 0
   * - scan, functional mode
     - ``scan_en``, ``scan_mode``, ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 450 / 0
     - 450 / 0
   * - every port, shift and capture
     - core ports against ``clk``, AXI4-Lite against ``s_axil_aclk``
     - 10 ns tester clock
     - 2,000 / 0
     - 2,000 / 0

The minimum delays of 0 ps mean that an input must not change before the
block's mean register clock arrival, and that the block holds every output
until at least that arrival. The two resets have no budget of their own.
They are bounded only by the maximum delays in the section Resets, and in
the test modes by 2,000 ps.

Pins
----

The ports stand on the die edge, spread evenly over a segment of each edge.
Within a segment the bus bits come first in ascending order, bus by bus in
name order, then the single-bit ports in name order, starting at the south
end of a west or east segment and the west end of a north or south segment.
Pin shapes are 0.204 by 0.024 um on M4 on the west and east edges, and 0.024
by 0.204 um on M5 on the north and south edges. The segments follow from the
macro positions of the floorplan (``flow/plan.tcl``, ``flow/pins.tcl``). The
LEF view gives every pin's exact place. The floorplan check of
``release_s15`` found all 327 ports on their edges and none above M7.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 52

   * - Ports
     - Count
     - Edge
     - Layer
     - Segment (die coordinates)
   * - ``s_axis_re_*``
     - 132
     - west
     - M4
     - y = 6.16 to 167.18 um, from 4 um above the core's south edge to 4 um
       below USER, a pitch of about 1.22 um
   * - ``m_axis_eq_*``
     - 67
     - east
     - M4
     - y = 6.16 to 188.78 um, the core's height less 4 um at each end, a
       pitch of about 2.73 um
   * - ``s_axil_*``, including ``s_axil_aclk`` and ``s_axil_aresetn``
     - 108
     - north
     - M5
     - from x = 22.88 um, 4 um east of USER, to 4 um west of COV
   * - ``clk``, ``rst_n``
     - 2
     - north
     - M5
     - 1 um apart, centred midway between the east edge of COV and the west
       edge of GAIN
   * - ``scan_*``
     - 18
     - south
     - M5
     - from x = 6.16 um, 4 um east of the core's west edge, to 4 um west of
       EST_A

Note that ``s_axil_aclk`` and ``s_axil_aresetn`` stand among the AXI4-Lite
pins, just east of the buses, and not beside ``clk``. Signals inside the block
use M2 to M7.

Supplies and power grid
-----------------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Its grid runs
from the cell rails on M1 and M2 to a mesh on M8 and M9, whose stripes are
the block's supply pins. The SRAM macros have their supply pins on M4, and
the M5 straps pass over them and meet those pins (``flow/pdn.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 18 18

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset in the core (um)
   * - M1, M2
     - horizontal rails
     - 0.018
     -
     - 0.54
     - on the rows
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 21.6
     - 5.4
   * - M8, pins
     - horizontal
     - 1.6
     - 1.6
     - 21.6
     - 5.4
   * - M9, pins
     - vertical
     - 1.6
     - 1.6
     - 21.6
     - 5.4

The SoC grid connects to the M9 stripes. The sign-off of ``release_s15`` fed
each net over its 11 pin shapes on M9 as ideal sources, which is how the
block's own drop below was measured.

Static IR drop
~~~~~~~~~~~~~~

The limit is a static drop of 3% per rail, 21 mV at 0.70 V, and it covers
the SoC and the block together, since their drops add. The block's own share
is what its grid drops between its M9 pins and its cells. The rest is left
to the SoC's grid up to the block's pins.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Value
     - Run
   * - limit per rail, SoC and block together
     - 3%, 21 mV
     - specification
   * - the block's static drop on VDD, ideal supplies at its M9 pins
     - 1.67%, 11.7 mV
     - ``release_s15``
   * - the block's static drop on VSS, ideal supplies at its M9 pins
     - 1.26%, 8.81 mV
     - ``release_s15``
   * - left to the SoC grid for each copy on VDD, up to the block's pins
     - 1.33%, 9.3 mV
     - ``release_s15``
   * - power behind the drop, workload at TT
     - 100.8 mW
     - ``release_s15``

The drop is an estimate, because the SRAM power in it rests on the macros'
typical Liberty and on the specification's assumption of 2.5 mW for each
256x128 macro and 1.5 mW for each smaller one.

Outline and keep-out
--------------------

The die is 242.622 by 194.940 um (47,297 um2, run ``release_s15``), with the
core inset 2.16 um on each side. That ring holds no cells, and the ports
stand on its outer edge. The LEF view obstructs M1 to M7 over the whole
outline, so the SoC cannot route across the block on those layers and
reaches its signals only at their pins. M8 and M9 hold nothing in the block
but the supply stripes, which are its supply pins, so the LEF leaves them
unobstructed. The SoC grid can reach the stripes anywhere along their length,
and SoC wires on M8 and M9 can cross the block between them at the layers'
spacing rules. The block needs no keep-out outside its die. SoC rows that
end against the block should leave a gap of either nothing or at least
14 um, the rule that the block applies to its own macros, because a shorter
row gets no tap cell.

Scan
----

Every flop is a scan flop except the first two flops of each reset
synchronizer, which keep their asynchronous clear. The flops are stitched
into eight chains, from ``scan_in[k]`` to ``scan_out[k]``, that shift at
100 MHz. The AXI4-Lite flops come first on one chain, followed by a lockup
latch on ``s_axil_aclk`` that is transparent while that clock is low, so the
shift from ``s_axil_aclk`` into ``clk`` flops gets half a cycle of hold
margin (``flow/stitch.tcl``). The script puts them on chain 3 when their mean
position lies west of the median ``clk`` flop, as the floorplan's west band
places the AXI4-Lite slave, and on chain 7 otherwise. In ``release_s15`` they
are on chain 3, the one chain whose trace holds the lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - Mode
     - ``clk``
     - ``s_axil_aclk``
     - ``scan_mode``
     - ``scan_en``
     - Constraints
   * - functional
     - 904.22 ps
     - 1,808.44 ps
     - 0
     - 0
     - ``func.sdc``
   * - shift
     - 10 ns
     - the same 10 ns clock
     - 1
     - 1
     - ``shift.sdc``
   * - capture
     - 10 ns
     - the same 10 ns clock
     - 1
     - 0
     - ``capture.sdc``

In both test modes ``scan_mode`` opens every root clock gate, and the tester
clock drives both clock pins. The capture constraints leave ``scan_en``
free, so that its path from the port to every SE pin is timed against the
tester clock with the 2,000 ps input budget. The test constraints keep the 35 to 110 ps lag
of ``s_axil_aclk`` behind ``clk``, so the SoC must bring the tester clock to
``s_axil_aclk`` over the divider's path with the division bypassed.
``scan_mode`` and ``scan_en`` must be held at 0 in functional use.

.. list-table::
   :header-rows: 1
   :widths: 55 30 15

   * - Figure
     - Value
     - Run
   * - scan flops on the chains
     - 17,591 of 17,591
     - ``release_s15``
   * - chain lengths, chains 0 to 7
     - 2,199 each for chains 0 to 6, 2,198 for chain 7
     - ``release_s15``
   * - lockup latches
     - 1, on chain 3
     - ``release_s15``
   * - shift simulation of the hand-off netlist in Icarus
     - passed, 4,654 shift cycles through every chain
     - ``release_s15``

ASAP7 scan flops have an inverted output only, and each flop shifts in the
inverted output of the one before it. The data therefore inverts at every
flop and at every inverter that repair put in the chain. ``make scan-shift``
traces each chain of the final database with ``scripts/scan_chains.tcl``,
which writes its length and its number of inversions for the pattern
generator.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/views``,
each in an OpenROAD session of its own (``scripts/write_view.tcl``). The LEF
and the three Liberty views kept in ``views/`` were committed from run
``slew_s18`` (commit b9b5896). The sign-off's ``rebuilt`` group compares the
views of every ``make signoff`` with the committed ones, Liberty figures
within 1%; in ``slew_s18`` it failed 3 of 4 items against the views of
``release_s15`` that were committed then, and the ``signoff run --release``
that followed compared it with its own. The other files stay in the build.
``make check-views`` compares the views with the final database and with
the sign-off's port timing. On the database and views of ``slew_s18`` it
passed 1,919 items and left 397 arcs not compared, as on ``release_s15``'s.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content
   * - ``ceq.gds``
     - the final GDS. The SRAM macros of the kit have no layout and appear
       as references only, and the sign-off's DRC and LVS took them as their
       LEF pins.
   * - ``ceq.lef``
     - abstract with the pins, M1 to M7 obstructed over the die and M8 and
       M9 open around the supply pins
   * - ``ceq.spef``
     - parasitics extracted with the kit's one set of RC rules
   * - ``ceq_SS.lib``, ``ceq_TT.lib``, ``ceq_FF.lib``
     - timing models of the block, one corner each, from the corner's
       libraries, ``ceq.spef`` and the functional constraints, with ``VDD``
       and ``VSS`` as primary power and ground pins at the corner's voltage
   * - ``ceq_SS_output_min.csv``, ``ceq_TT_output_min.csv``,
       ``ceq_FF_output_min.csv``
     - earliest arrival at each output for hold, one corner each, described
       below
   * - ``ceq.v``
     - netlist without tap, filler and decap cells
   * - ``ceq.sdc``
     - the functional constraints as read on the final database at SS
   * - ``ceq_placement.tcl``
     - the placement script, described below

The timing views carry these caveats:

- The SRAM macros have a typical timing view only. The constraints derate
  them by 10% early and late in every mode, and every figure at an SRAM pin,
  in the sign-off and in the block's own timing models, is an estimate.
- A Liberty model contains only the paths from inputs to registers, from
  registers to outputs and from inputs to outputs. Paths between registers,
  including every path between ``clk`` and ``s_axil_aclk``, are not in it,
  which is why the clock window of the section Clocks falls to the SoC.
- The models are written with a source latency of 0 on every clock, because
  the lag of ``s_axil_aclk`` lies outside the block. The SDC view keeps the
  35 to 110 ps range.
- Each corner is written in a session of its own, and without the
  constraints' driving cell and output load, which the timing model would
  otherwise add to every arc, the load a second time on top of its load
  axis. The arcs therefore follow the slew that the SoC gives each input and
  the load that it puts on each output. The SDC view keeps both.
- The models carry no on-chip variation. The timing model sets the
  constraints' derates aside, so its arcs and constraints rest on nominal
  delays, and a derate that the SoC sets scales the block's delay arcs but
  not its setup and hold constraints. At SS this alone makes the input
  setup constraints 46.6 to 60.1 ps and the input hold constraints 44.5 to
  49.8 ps optimistic against the sign-off (views check on ``release_s15``).
  The SoC must add that margin to the paths into the block.
- A model has one clock-to-output arc per output, with the latest arrival,
  and a timer uses that arc for hold as well. The hold check of a path from
  a block output must therefore start from the output's figure in
  ``ceq_<corner>_output_min.csv``, never from the arc.
- The hold margin of the block is small. Its worst hold slack is +8.0 ps at
  FF in every mode (``slew_s18``), closed with 8 ps of hold uncertainty
  and the 0 ps minimum delays above.
  The SoC must keep its own hold uncertainty on the paths to and from the
  block's ports. Whether the models fold the block's uncertainty into their
  arcs was not checked.
- The SDC view holds the functional mode only, with ``scan_mode`` and
  ``scan_en`` at 0. The test modes are in ``constraints/shift.sdc`` and
  ``constraints/capture.sdc``.
- All three models read the one extraction in ``ceq.spef``, because the kit
  has one set of RC rules, so they differ in the cells only.

Earliest output arrival
~~~~~~~~~~~~~~~~~~~~~~~

Each line of ``ceq_<corner>_output_min.csv`` gives an output, the clock
whose registers drive it, and its earliest rising and falling arrival in ps
after that clock's edge at the block's clock pin. The figures are timed in
the session that writes the corner's model, on the same extraction, with
the constraints' early derates (0.95 on cells and nets, 0.90 on the SRAM
macros) and with no load outside the block. A load only adds delay, so each
figure is a lower bound for any load. The delay that a load adds can be
taken from the Liberty arc of the same output, as its value at that load
less its value at no load. ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are
constant, and are listed with no clock and an arrival of ``inf``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``s_axis_re_tready``, run ``release_s15``
     - SS
     - TT
     - FF
   * - earliest arrival at no load, rise / fall
     - 514.7 / 514.0 ps
     - 386.5 / 391.7 ps
     - 313.4 / 319.9 ps

Placement script
~~~~~~~~~~~~~~~~

``ceq_placement.tcl`` holds one ``place_inst`` command, with status FIRM, for
each of the six SRAM macros and for each datapath register that the flow
placed in a bit-ordered column, at its place in the final database. It is
read in an OpenROAD session of the block's netlist to rebuild the macro and
column placement without the flow. In ``release_s15`` the 4,869 column
registers lie 0.000 um from their scripted sites (project's site check).

Open items
----------

The open items are those of the README's section Open. These bear on the
SoC:

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Item
     - State
     - Effect at the SoC
   * - release bar
     - ``slew_s18``'s sign-off failed only ``rebuilt`` (the views of
       release 1.2) and three stale pending rows, and its project checks
       passed; with its views committed and the rows removed,
       ``signoff run --release`` ended in SIGNOFF PASS
       (``runs/slew_s18.rst``)
     - none
   * - slew on rebuilds
     - rebuilds of one commit on different machines read different slews
       at sign-off (0.3298 and 0.2995 ns at FF on one net of 4124e85);
       ``slew_s18``'s worst is 0.2336 ns at FF, after the ECO stage's
       repair round moved to a 30% slew margin; no rebuild of ecb2f4c on
       another machine was run (``runs/slew_s18.rst``)
     - none known for these views
   * - hold margin
     - +8.0 ps at FF in ``slew_s18``, closed with 8 ps of hold
       uncertainty and 0 ps minimum delays
     - the SoC must keep its own hold uncertainty on the block's ports
   * - ``scan_out`` after reset
     - 8 of 8 bits unknown after reset on the hand-off netlists of
       ``release_s15`` and ``slew_s18``, since the last flop of each chain is a data register
       without reset
     - ``scan_out`` is unknown in a four-state simulation of the SoC until
       the chain ends are written or shifted. Nothing reads it in
       functional use.

The passing sign-off of ``release_s15`` also has these limits:

- The final netlist is proved against the RTL only with ``scan_en`` at 0,
  and ``scan_out`` is not compared. Of 53,842 compare points, 5 registers
  (4 in the sequence generator, 1 in the weight engine) rest on 64 random
  runs of 20,000 cycles, with no difference, and not on a proof.
- The DRC deck ran on 100 of the die's 500 windows. Its 41,060 markers lie
  in 19 rules that stock blocks break too, and were not judged.
- Power, the IR drop and every path at an SRAM pin rest on the macros'
  typical views and are estimates.
