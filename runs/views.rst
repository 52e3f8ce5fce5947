Hand-off views of N3
====================

The views were built with ``make views`` (2 threads) from the final database
of run N3 (45 lanes), copied into ``build/flow``, and checked with ``make
views_check``. The GDS was merged again from N3's DEF and came out at the
size of N3's own. The Liberty views took about two minutes a corner, each
in its own session.

Clock-to-output carried the SDC's load
--------------------------------------

The first Liberty views failed their check on every sampled output at SS.
The setup and hold arcs of every sampled input equalled OpenSTA's to 0.01
ps, while each clock-to-output stood 7 to 11 ps above OpenSTA's arrival at
the same load, for example::

   [liberty]   mac_data[38]           output rise Liberty    691.18 ps, OpenSTA    680.95 ps
   [liberty]   scan_out[15]           output rise Liberty    500.24 ps, OpenSTA    488.79 ps

The offset is the functional SDC's ``set_load 4`` on every output, which
``write_timing_model`` adds to each load of its clock-to-output tables: the
tables rise about 2.6 ps per fF there. The views session now drops
``set_load`` as it drops ``set_driving_cell``. With the same check:

=====================  ================  ================  =============
Output, rise, SS       Liberty before    Liberty after     OpenSTA
=====================  ================  ================  =============
``mac_data[38]``       691.18 ps         679.63 ps         680.95 ps
``cfg_ack``            625.50 ps         613.66 ps         616.19 ps
``sc_ready``           761.22 ps         749.13 ps         753.18 ps
``scan_out[15]``       500.24 ps         486.96 ps         488.79 ps
=====================  ================  ================  =============

Two more properties of the timing model were found while the check was
built, and the check times the routed block as the model does. The model
leaves out the clock uncertainty and the 5% and 10% derates, so with the SDC
as read, ``cfg_addr[2]`` needs 846.6 ps of setup in OpenSTA against 688.2 ps
in the Liberty, and 688.2 ps in both once they are set to none. The model
also times the reset pins against their clocks and not against the SDC's
``set_max_delay`` bound, and the check lifts that bound to compare them. The
integration guide tells the top to apply its own uncertainty and derates.

Results
-------

With the load dropped, the SS view passed its comparison: 82 figures on 35
sampled ports, the largest difference 4.06 ps (0.54%, ``sc_ready``
clock-to-output), every setup and hold arc equal to OpenSTA's. The ports
without an arc are untimed in OpenSTA too: ``scan_enable`` (held at 0), the
unread ``cfg_addr[1:0]``, the supplies, and the hold side of both reset pins.
OpenSTA's early clock-to-output lies up to 38.0 ps below its late one
(``scan_out[0]``), and the view gives the late one only. The LEF check passed
on 819 pins shape by shape (64 on the west edge and 207 on the east on M4,
273 each on the north and south on M5, 34 straps each of ``VDD`` and ``VSS``
on M7), and the netlist check on 36 ports and 817 bits. The whole ``make
views_check`` then ended ``VIEWS CHECK PASS``:

======  ========  ===========================================  ====================
Corner  Figures   Largest difference                           Early below late
======  ========  ===========================================  ====================
SS      82        4.06 ps (``sc_ready`` clock-to-output)       up to 38.0 ps
TT      82        2.82 ps (``sc_ready`` clock-to-output)       up to 28.3 ps
FF      82        2.14 ps (``sc_ready`` clock-to-output)       up to 22.6 ps
======  ========  ===========================================  ====================

Not checked by a script: the SDC views (their writer stops on any inner
object only), the GDS (no LVS or DRC was run on it here), the SPEF copies,
and the Liberty pin capacitances, which are only required to be present.
Each check was seen to fail once on a damaged copy:

=========================  ==========================================  ===========================================================================================
Check                      Damage                                      Failing line
=========================  ==========================================  ===========================================================================================
LEF against the DEF        ``cfg_ack`` moved down by 0.096 um          ``[lef] MISS pin cfg_ack: LEF shapes differ, ...``
Netlist ports              ``sc_q`` declared ``[10:0]``                 ``[ports] MISS sc_q: [11:0] in the RTL, [10:0] in the netlist``
Liberty against OpenSTA    ``mac_ready`` setup rise set 10 ps higher   ``[liberty] MISS SS mac_ready: setup rise -92.60 ps in the Liberty, -102.60 ps in OpenSTA``
LEF, missing file          no LEF                                      ``[lef] ERROR LEF ... does not exist``, exit 2
=========================  ==========================================  ===========================================================================================

The damaged Liberty run also failed the two reset pins on their missing hold
arcs, which was a fault of the check: it now judges a missing hold arc
against OpenSTA with the other bare ports.

Inputs with arcs to both clocks
-------------------------------

Since the register bridge samples ``cfg_rst_n`` on ``core_clk`` as well,
the Liberty gives that pin a setup arc to each clock, and the check on N8's
views stopped with ``[liberty] ERROR cfg_rst_n is still bounded by a path
delay``: it counted the port from the first arc's clock and took the worst
path from it, which ran to the other clock's registers under the bound
between the clocks. The check now measures each of an input's setup and hold
arcs against the arc's own clock, counting the port from that clock and
taking only paths to that clock's registers, where no bound between the
clocks applies.

Run again on N8's views at SS, it compared 84 figures with no miss, among
them both of ``cfg_rst_n``'s arcs::

    [liberty]   cfg_rst_n              setup:core_clk rise Liberty   -385.68 ps, OpenSTA   -385.68 ps
    [liberty]   cfg_rst_n              setup:cfg_clk rise Liberty   -146.12 ps, OpenSTA   -146.12 ps
    [liberty]   SS: 84 figures compared, largest difference 5.418 ps (sc_ready output rise)

With the ``core_clk`` setup rise of ``cfg_rst_n`` raised by 10 ps in a copy of
the view, the same run failed::

    [liberty] MISS SS cfg_rst_n: setup:core_clk rise -375.68 ps in the Liberty, -385.68 ps in OpenSTA (10.00 ps apart, 3.86 allowed)
    [liberty] RESULT FAIL: 1 corners, 1 misses
