Second pass of the top, after the reset and sweep fixes
=======================================================

A review of the changed plan showed two faults in the top's RTL: a ready
output was still high at the edge at which its logic entered reset, and the
age sweep could land its last write after the epoch had ended. The fixes gate
``port_ready``, ``cong_in_ready`` and ``ahb_hreadyout`` with the registered
reset of the logic behind them, and end each bank's sweep a tick early. The
partitions did not change. We took the top from synthesis to GDS again with
``make gds-solstice_voq`` (hold margin 10 ps) and ran the whole sign-off once,
on the partition's views and GDS of the first pass.

The reset gate of each partition's ready is a top cell between the partition
pin and the top pin. The floorplan at first refused it (``port_ready[0] is
wired to 0 partition pins and has no edge of its own``). The pin script now
looks through that one gate for the partition pin, and the floorplan keeps the
eight gates out of every region, so each stands at its pin.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Router violations
   * - final report of the flow
     - +14.8
     - +0.8
     - 0
   * - sign-off, SS setup and FF hold
     - +15.1
     - +0.1
     - 0

Sign-off
--------

The run was made in a copy of the tree beside no lock, so ``lock`` was not
compared there. These checks failed:

::

    FAIL  structure    4 of 6 items passed
            fail latch: 16 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
            fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[12], ...
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1391 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
    FAIL  equiv        5 of 6 items passed
            fail macros: 32 of 1608 macro inputs differ from the synthesised netlist: u_port6/scan_in[0], ...
    FAIL  rtl          4 of 6 items passed
            error registers: 80 of 7469 registers' next states are undecided, with differences elsewhere: u_backlog_sum.change[0][0], ...
            fail macros: 32 of 1608 macro inputs differ from the RTL: u_port6/scan_in[0], ...
    FAIL  gatesim      0 of 12 items passed
            fail final/test=workload: fails from seed1, seed2, seed3, ones: %Error: port_map_store.sv:137: Assertion failed
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 63.318 ps (at most 60), scan_lockup_1/CLK; 3 of 7485 pins over

Slack, corners, parasitics, crossings, macros, routing, LVS, grid, power, IR,
sdc, constrained, exceptions, coverage and the bench passed. The static drop
is 1.37% on VDD and 1.23% on VSS, fed over the top's M9 supply pins, not yet
over the bump plan.

Causes and fixes
----------------

- ``structure``: the lockup latches and the AHB inputs that the slave does
  not decode (``HADDR[31:12]``, ``HBURST``, ``HPROT``, ``HTRANS[0]``) are
  now listed under ``[[allow]]`` with their reasons. Not yet confirmed by a
  run.
- ``equiv`` and ``rtl`` macros: the stitching rewires the partitions' scan
  inputs, which select nothing with ``scan_en`` low. They are now held in the
  functional comparison. Not yet confirmed by a run.
- ``rtl`` registers: the backlog adders' next states rest on the random runs,
  which differ elsewhere. That difference is probably the scan inputs above,
  so the next run will show whether the adders stand alone.
- ``gatesim``: from a random start state the partitions' registered reset can
  read high for the first edges, before the top's reset reaches them, and the
  partitions' own assertions fired. The bench now checks the design's
  assertions only from the fourth edge. Not yet confirmed by a gate-level run.
- ``electrical`` port buffers and the lockup latches' clock slew are open. The
  north and south ports face the partitions' pins across 1.08 um with no row
  for a buffer, so a port buffer there needs the floorplan to change.

Not run: flat timing across the hierarchy and the IR sum, whose scripts were
written in this pass. The drop over the bump plan (``power.sources``) is not
yet configured.

Flat timing
-----------

Flat timing of the first layout, with all eight copies of the partition linked
and every loaded net annotated, met setup at SS (+2.5 ps, ``port_valid[0]``
into ``u_port0/u_intake.space[9]``) and missed hold at FF by 8.7 ps on top
inputs that go straight into partition flops (``xbar_credit[35]`` into
``u_port2/u_dequeue.credit_return[3]``, then ``xbar_credit[43]`` and
``xbar_gnt_queue[16]``). The top's own sign-off reads the partition as its
timing model and cannot see these paths. The partition's hold margin at those
inputs must grow, or the top's port budgets must carry the partition's clock
latency. The same run on the second layout had not finished at the time of
this record.
