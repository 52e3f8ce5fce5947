Runs N6 and N7: the 36-lane design to global route
===================================================

N6 and N7 are the first runs of the 36-lane RTL with nine SRAMs (frozen at
33c9a69) through the tree, repair and global route. Both ran from synthesis
on 6 and 8 threads in one build folder. N6 used the flow of 03fecce, which
had the new floorplan and the ``scan_enable`` tree but not the later clock and
hold changes. N7 used the flow of 5e37bba, with the clock-net split, the SRAM
clock buffers, the second hold pass with plain buffers and the east region's
denser M5 straps. The stage stamps reran N7 from the macro stage, since
synthesis and the floorplan stage were unchanged.

Outline
-------

The floorplan stage gives a die of 346.086 x 217.890 um (75,409 um2, goal at
most 77,000 um2) and the floorplan check reads 51.9% at the start of
placement (cells and taps 15,539 um2, macros 22,360 um2). Hold buffers and
the tree take the cell area to 41,300 um2 and the utilization to 57% at
global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - N6
     - N7
   * - Setup WNS at SS after repair
     - +1.3 ps
     - -9.9 ps
   * - Setup WNS / TNS at SS after global route
     - -96.5 / -7,660 ps
     - -34.4 / -4,147 ps
   * - Hold after global route
     - -39.1 ps
     - -4.5 ps
   * - Global-route overflow
     - 0
     - 0
   * - Cell area, utilization
     - 41,073 um2, 56%
     - 41,300 um2, 57%
   * - ``core_clk`` skew after the tree, SS / FF (``make skew``)
     - not measured
     - 112.1 / 101.4 ps

N6's worst path ran from ``u_input.input_valid`` to a profile memory's
address and carried three HB4 delay cells (385 ps), which hold repair had put
on a segment that the memory's hold path shares with its setup path::

    u_input.input_valid$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    hold12044/Y (HB4xp67_ASAP7_75t_R)        116.64
    hold12045/Y (HB4xp67_ASAP7_75t_R)        125.04
    hold13205/Y (HB4xp67_ASAP7_75t_R)        143.86
    u_input.u_profile.u_ram_high.u_macro/addr_in[5] (fakeram7_256x256)
    -96.45   slack (VIOLATED)

N7's second hold pass with plain buffers removed that path. Its worst
paths are register paths in the transposer and the decoder control::

    u_input.u_transposer.residue[5][4]$_DFFE_PP_/D   -34.41 (VIOLATED)
    u_core.command[21]$_SDFFE_PP0N_/D                -30.73 (VIOLATED)
    u_core.output_stage3[20]$_SDFF_PP0_/D            -30.02 (VIOLATED)

and its worst hold endpoints are a profile memory's write data and two BCH
registers at -2 to -4.5 ps.

The skew of N7's tree misses the 80 ps limit at both corners. The latest
register is a lane's delay-line flop (``g_lane[12].u_lane.delay[204]``,
738.2 ps at SS) and the earliest a lane output register (626.1 ps). The same
scripts gave 79.8 ps on the 45-lane placement of run N5, so the padding and
the clock-net split have to be judged again on the 36-lane floorplan, whose
decoder is denser.

Project checks
--------------

``make checks CHECKS_STAGE=5_1_grt`` on N7's global route (18 min 37 s)::

    [scan] RESULT PASS: 16 chains, 24393 flops, 0 misses
    [reset] RESULT PASS: 3 power-up orders, 9 control outputs, 0 unknown after reset
    [vt] RESULT PASS: SLVT 6.6% within 35%
    [util] RESULT FAIL: utilization 56.6%, 1 misses
    [thru] RESULT PASS: 273 of 273 bits through exactly 2 register stages
    [broadcast] MISS u_core.rotation_high[18]: setup slack -43.3 ps
    [broadcast] MISS u_core.rotation_high[3]: setup slack -10.0 ps
    [mac] MISS 4 logic cells before mac_info_bits[0]$_SDFFE_PP0P_ pin D
    [mac] RESULT FAIL: 14 misses

The reset check is the first on a placed netlist with scan since the bridge
change. The 14 ``check_mac`` misses are the ``mac_info_bits`` registers, one
for each bit, and their cause has not been traced.

Not done
--------

Neither run was detailed-routed, extracted or taken through sign-off. The slack figures rest on the fakerams' typical-only models and are
estimates. The utilization at global route is over the 54% that
``check_utilization`` allows.
