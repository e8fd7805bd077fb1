Placed timing of the top
========================

The top was placed with the eight partitions as their abstract and slow-corner
timing view, and timed at SS with 5% OCV, 30 ps of setup uncertainty and an
ideal clock. The committed flow ended at -593 ps after placement repair. It now
ends at +34 ps with no failing endpoint. No RTL was changed.

Failing paths
-------------

The first placement failed on three kinds of path:

- AHB-Lite reads and writes in E. Synthesis had flattened the top, so about
  15,600 of its 23,300 cells carried no module name. The floorplan set each
  such cell at the mean position of what it drives and reads, which put much
  of the read multiplexer and the write check in the middle of the strip. The
  read path from ``ahb_haddr[5]`` to ``ahb_hrdata[8]`` crossed the strip twice.
- The configuration broadcast from E to all eight partitions. The inverter
  behind each ``cfg_*`` register had no module either and was placed in C, so
  each bit ran west to C, east again and only then to the partitions, with
  stretches of 350 um that had no repeater:

  ::

       1   65.1   57.8  329.4  730.6 v rebuffer657/Y (BUFx12f_ASAP7_75t_SL)
       2    5.4  213.5  380.6 1111.1 ^ _23940_/Y (INVx4_ASAP7_75t_SL)

- ``xbar_desc`` outputs. Repair put repeaters on the 12 um wires between a
  partition's south pins and the top's pins below them. The only rows for
  them are in the spine and the regions, so each wire went round the
  partition:

  ::

       1   32.9  288.0  485.3  301.3 ^ u_port3/xbar_desc[30] (voq_port)
       1    2.5   51.9  109.0  410.2 ^ rebuffer5499/Y (HB1xp67_ASAP7_75t_SL)

With module names kept (run 1) the AHB-Lite paths closed to within 100 ps,
and the worst end became ``u_port7/cfg_wdata[0]``, whose last stretch arrived
with a 935 ps slew against the pin's 320 ps limit:

::

     2   67.8   39.7  167.4  607.7 v rebuffer1666/Y (BUFx12f_ASAP7_75t_SL)
               935.2  309.6  917.3 v u_port7/cfg_wdata[0] (voq_port)

Fixes
-----

- Synthesis keeps the module path in every cell name of the top, with logic
  still optimised across module borders. The netlist stays flat.
- The few cells of the top module itself (580, mostly QN-to-Q inverters)
  join the region of the cell that drives them. Those driven only by
  partitions join the region of their loads. A broadcast now leaves its own
  region as a single net.
- The nets that tie a north or south top pin to its partition pin are marked
  untouchable, so the repairs add no repeater to them.
- After the stock slew repair, a second pass cuts every wire longer than
  90 um. For an RVT ``BUFx6f`` at SS (about 21 ps intrinsic, 1.1 kohm) on the
  kit's signal wire (32 ohm and 0.17 fF per um), the delay per micron is least
  at a spacing of sqrt(2 x 22 ps / (r x c)), about 90 um.
- After timing repair, a plain slew repair and a second timing repair mend the
  few spine nets that the first one had left driven by one large buffer in C.

No unit's region was moved and no stage was added. Every long spine path now
has 90 ps or more to spare, so no path needed pipelining.

Results
-------

Placed is the plain placement that the tree step takes. Repaired is after the
timing repair of the placement step. TNS is in ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ps)
     - Placed TNS
     - Repaired WNS (ps)
     - Repaired TNS
   * - 0
     - flow as committed, flat top
     - -2053
     - -439.0
     - -593
     - -43.9
   * - 1
     - module names kept
     - -1323
     - -349.3
     - -253
     - -10.4
   * - 2
     - glue by driver, no repeaters on the port nets
     - -501
     - -71.2
     - -61
     - -0.41
   * - 3
     - repeater pass at 90 um
     - -656
     - -172.1
     - +33
     - 0
   * - 4
     - run 3, with a 90 um pass after timing repair
     - -682
     - -332.6
     - -368
     - -21.1
   * - 5
     - run 3, with a plain slew repair and a second timing repair after it
     - -682
     - -332.6
     - +22
     - 0
   * - 5b
     - run 5 without the 90 um pass
     - -573
     - -285.3
     - -26
     - -0.05
   * - 6
     - run 5 from a fresh floorplan
     - -687
     - -366.5
     - +34
     - 0

Run 3 left three partition pins over their slew limit (``u_port7/bl_level[2]``
at 565 ps). The 90 um pass after repair in run 4 added weak repeaters that
timing repair did not see again, which cost 370 ps on ``cfg_valid`` to
``u_port0``, so it was dropped. Run 5b, on the same partition views as run 5,
shows what the 90 um pass at the resize step is worth: 48 ps at the worst end,
and a hold miss of 0.05 ps without it.

In run 6 the worst ends are logic inside a region, not wire:

.. list-table::
   :header-rows: 1

   * - End
     - Slack (ps)
     - Logic (ps)
     - Wire (ps)
   * - ``u_config_master.cfg_sel[5]`` (write check of ``ahb_hwdata``)
     - 33.7
     - 413
     - 41
   * - ``u_backlog_sum.backlog[11]``
     - 54.2
     - 738
     - 63
   * - ``u_ahb_slave.ahb_hrdata``
     - 57.3
     - 364
     - 50

The spine paths have these slacks at the partition farthest from their
source: ``cfg_wdata`` to ``u_port0`` 92 ps, the read return from ``u_port0``
101 ps, ``bl_level`` 118 ps, the map writes 138 ps and the partition resets
161 ps. Region use is 0.455 in W, 0.485 in C and 0.115 in E, and the spine
holds 4,981 repeaters and buffers (349 um²). SLVT is 5% of the top's cells.

Not checked
-----------

- All figures rest on placement estimates and the partition's abstract, whose
  macros have typical timing only, so they are estimates. Hold at FF, the
  clock tree and routing were not run.
- The tree step takes the plain placement (-687 ps), not the repaired one.
  Its repeaters are minimum size until timing repair sizes them.
- ``xbar_desc`` is timed here with the partition's insertion delay taken off
  its launch, as the balanced trunk will do. It has 170 ps to spare. Counted
  against an ideal top clock with the full insertion delay (184 ps) it would
  miss by about 14 ps.
- The partition's views were written again between runs 3 and 4, so runs 0
  to 3 and runs 4 to 6 are not on the same views.
- The remaining worst end (the write check into ``cfg_sel``) moved by 12 ps
  between two floorplans of the same netlist.
- The ports on the north and south edges have no buffer of their own. Whether
  the sign-off electrical check accepts the partition's drivers there was not
  checked.
- The early sign-off check passed on the placed layout (lock, taps,
  exceptions, constraints, SDC), without the partition's Liberty. The
  testbench was not run again, since no RTL changed.
