Scan enable tree
================

``scan_enable`` drives the SE pin of every scan flop and clock gate, 28,084
pins in the RTL of e19b5f2. Both sign-off modes hold the port constant by
case analysis (0 in ``func``, 1 in ``shift``), so the enable has no timed
path in either mode, but its slew and capacitance are still checked against
Liberty's limits at every corner. Shift runs at 100 MHz, so the tree's delay
is free and only its slew counts.

Cause
-----

The full sign-off of run N3 failed the electrical check on slew at every
corner and in both modes::

   slew/func/SS  fail  28191 pins over; worst u_counters.cycles_since_codeword[23]$_SDFF_PP0_/SE 4804 ns (at most 0.32)

The port drove all its loads on one net with no buffer. ``buffer_ports``
skips an input under case analysis, and ``repair_design`` leaves a net alone
when the constraints hold it constant, so no stage of the flow ever saw the
net as one to repair.

Fix
---

The detailed placement stage now builds the tree itself, right after the
design repair and before legalization, so that legalization and the clock
tree see its cells. The loads are found by tracing the port's net (and any
buffers already on it), not by name. The tree is built from the loads
upwards. Each level splits the pins of the level below along the longer side
of their bounding box until every group fits its fanout and span, and puts
one buffer at the centre of each group:

=======  ==============  ======  ========  ===========
Level    Cell            Fanout  Span      Buffers (N4)
=======  ==============  ======  ========  ===========
leaf     BUFx4f (LVT)    32      16 um     1,149
branch   BUFx8 (LVT)     16      50 um     137
trunk    BUFx12f (LVT)   8       120 um    25
root     BUFx16f (LVT)   all     at port   1
=======  ==============  ======  ========  ===========

A leaf of 32 SE pins (about 1.05 fF each at SS) and 16 um of box carries
about 50 fF with its wire, well inside a BUFx4f's limit of 184 fF. The root
sits just inside the core next to the port on the east edge, and its trunk
wires run up to 300 um west. The stage therefore lifts the case analysis on
``scan_enable`` and runs ``repair_design`` once more, which repeats the one
long net that was left over (6 buffers), and then puts the case analysis
back. The root is also the buffer that sign-off's port check asks for.

Results
-------

Figures on N4's global placement (``3_place_global.odb``) taken through the
detailed placement stage of this flow, on 3 threads. The stage took about
two minutes, as before.

=============================  ==================  ==================
Figure                         N4                  With the tree
=============================  ==================  ==================
Buffers on ``scan_enable``     0                   1,318
Cell area after placement      41,901 um2 (51%)    42,068 um2 (51%)
WNS at SS after placement      -0.75 ps            -0.40 ps
=============================  ==================  ==================

The slew and capacitance below were read after the tree and repair stages
(run N5 against N4's ``4_cts.odb``), on placement parasitics, with ``report_check_types -max_slew
-max_capacitance`` on every net of the tree and on the whole design. The
``shift`` figures read the shift constraints over the functional ones, which
only changes the value the port is held at.

=====================================  ==================  ==================
Figure (both modes alike)              N4                  N5
=====================================  ==================  ==================
Loads on ``scan_enable``               28,084              28,084
Buffers in the tree                    0                   1,318
Worst slew on the tree, SS             459.5 ns            238.7 ps
Worst slew on the tree, TT             453.0 ns            235.3 ps
Worst slew on the tree, FF             469.4 ns            239.0 ps
Tree pins over slew or capacitance     28,085 at each      0 at each corner
                                       corner
Other pins over, SS / TT / FF          127 / 43 / 19       130 / 44 / 19
=====================================  ==================  ==================

The worst pin of the tree is the input of ``scan_enable_trunk_8``, at the far
end of a trunk wire that ``repair_design`` left at 239 ps, 81 ps under the
limit. Capacitance is read from the design-wide list of violators, which
names no pin of the tree. The other pins over a limit are outside the tree
and were not looked into.

The tree builder copies clock gates that drive many flops, and a copy keeps
its original's enable net. In N5 one copy stood 60 um from its leaf buffer
and had 626 ps of slew at its SE pin. The repair stage now hangs every clock
gate whose enable leaf is more than 20 um farther than the nearest leaf on
that nearest leaf (87 gates in N5), and the figures above are from after
that step.

Shift mode
~~~~~~~~~~

With the shift constraints read over the functional ones, on the same
databases, both modes' worst slacks at each corner after the repair stage:

=============================  ==================  ==================
Figure (``shift``)             N4                  N5
=============================  ==================  ==================
Setup, SS (``core_clk``)       +7,519 ps           +7,533 ps
Hold, SS (``core_clk``)        +31.0 ps            +32.1 ps
Hold, FF (``core_clk``)        +9.6 ps             +10.2 ps
Hold, FF (``cfg_clk``)         +10.4 ps            +11.2 ps
=============================  ==================  ==================

The scan enable itself has no timed path in shift mode, and the insertion
delay of the tree was not read.

Not checked
-----------

The figures rest on placement parasitics. The tree was not routed and not
extracted, and sign-off's electrical check has not been run on it. Timing
through the tree was not read, because neither mode times it.
