Placement
=========

place-1: the floorplans, no repair
----------------------------------

The bank and the tag were placed on their designed floorplans with the flow's
first settings: global placement, ``repair_design`` for slew and fanout only,
and detailed placement. The top got its floorplan and power grid. Scan flops
were swapped in, so the figures carry them.

The bank's worst paths all ran from an output register to a pin::

    Endpoint: out_data[241] (output port clocked by clk)
    arrival 393 ps, required 250 ps

Each such register had been pulled up to 110 um from its pin, and drove a long
wire and the next scan flop. Every path inside the bank met. The tag's worst
paths started at the register holding the set being read and ran through the
bypass compare and hit logic, about 22 levels of logic, to an internal
register.

place-2: port registers at their pins, repair, LVT flops
--------------------------------------------------------

Three changes went into the next run.

* ``flow/scripts/port_registers.tcl`` holds every register on a partition port
  beside its pin during global placement (718 in the bank, 230 in the tag,
  1,173 at the top). A register that drives pins on several edges is left to
  the placer.
* Synthesis maps flops to LVT, which the flow names first. Its clock to output
  is about a quarter shorter than RVT's.
* Placement runs two rounds of ``repair_design``, ``repair_timing -setup`` and
  ``detailed_placement``. SLVT is allowed from this stage, for repair only.

The tag's RTL was also reworked between the runs, so that the compare stage
takes the bypass from registered state. At the top, global placement diverged
with the default settings. Coarser bins, smaller steps and timing passes at 60%
and 35% overflow let it converge. The partitions' first timing views carried
the unbuilt gated-clock delay as a clock latency of 1.2 ns, which made every
bank output look a nanosecond early at the top; the views now leave it out until
they are written from a built tree.

.. list-table::
   :header-rows: 1

   * - Level
     - place-1 WNS (ps)
     - place-2 WNS (ps)
     - place-2 TNS (ps)
     - Utilization
     - SLVT share
   * - ``l2s_bank``
     - -142.8
     - +8.3
     - 0
     - 43.8%
     - 0.0%
   * - ``l2s_tag``
     - -204.4
     - +2.9
     - 0
     - 47.6%
     - 0.4%
   * - ``brant_l2s``
     - not placed
     - -54.0
     - -400.2
     - 36.0%
     - 0.8%

The utilization counts standard cells and taps over the core less macros, at
placement; the targets (52% in the banks, 54% in the tag) apply to the final
layout, which will hold the clock tree and hold buffers as well.

The top's two failing endpoints are the tag's scan outputs, which ran 350 um
from the tag to the test pins at the middle of the south edge::

    Startpoint: u_tag/scan_out[5]    Endpoint: scan_out[21]    slack -54.0

The tag's own part took 188 ps of its 195 ps share, and the top's wire 311 ps
against the 250 ps it is left. The top also shows 38 slew violations (worst 414
ps against 320 ps) on buffers that legalization moved off the partitions.
Hold, the clock tree and routing were not run.

place-3: the tag's scan pins at the west end of the south edge
--------------------------------------------------------------

The tag's twelve scan pins of the top (``scan_in[21:16]`` and
``scan_out[21:16]``) were moved from the middle of the south edge to its west
end, below the ingress region, so the tag's chains cross about 110 um of the
top instead of 350 um. They stay on the south edge with the other test pins.
Nothing else changed.

.. list-table::
   :header-rows: 1

   * - ``brant_l2s``
     - place-2
     - place-3
   * - WNS (ps)
     - -54.0
     - -45.0
   * - TNS (ps)
     - -400.2
     - -261.9
   * - Slew violations
     - 38
     - about 30
   * - SLVT share
     - 0.8%
     - 0.7%

The worst path is now one of the top's own chains to its test pin
(``scan_out[3]``), inside the 5% of the period that this stage allows. The slew
violations remain on buffers that legalization moved off the partitions, and
are the next work for the top's placement.
