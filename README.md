# Solstice-VOQ

Solstice-VOQ is the congestion manager and virtual output queue block of a
16-port CXL 3 fabric switch with port-based routing. One block serves eight
ingress ports. Each port's partition (`voq_port`) looks up a descriptor's
candidate egress ports, picks the least congested path from a congestion map
and the egress backlog, and queues the descriptor in one of 48 linked-list
queues until the crossbar grants it. The top (`solstice_voq`) sums the backlog
of every egress, turns congestion messages from 16 fabric links into map
writes to all eight partitions, forwards them upstream and holds the AHB-Lite
registers. The block runs at 1.0 GHz on ASAP7, on the SRAM release without the
128x64 register file, with every memory rebanked on 64x64 register files and
every port latency as the specification gives it.

![Routed partition voq_port](doc/images/voq_port_routed.png)

The routed partition: route table and map banks in the west column, the eight
VOQ banks in two columns at the east side. The routed top is in
`doc/images/solstice_voq_routed.png`.

## Status

The design is **not signed off**. Both levels have been taken to GDS and
through a whole sign-off run. The partition's last run gave `SIGNOFF PASS`
(in a copy of the tree without the lock beside it, so the lock comparison was
not made there). The top's last run fails on port buffers, the clock slew at
three lockup latches, the comparison of the partitions' rewired scan inputs,
two structure lists and the gate-level runs; some of these have fixes that no
run has confirmed yet (`runs/solstice_voq_second_pass.rst`), and
`signoff/pending` lists the rest. Figures rest on
the typical-only macro models derated by 10%, so every timing and power figure
is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | met | partition +52.5 ps; top +15.1 ps | sign-off of each level |
| hold at SS and FF, 8 ps | met | partition +8.4 ps (FF); top +0.1 ps (FF) | sign-off of each level |
| flat timing across both levels | met | first top layout: setup +2.5 ps, hold -8.7 ps at FF on inputs into partition flops | `make check-flat-timing` |
| throughput | 1000 descriptors per 1000 cycles per port | 1000 (`FIGURE desc_per_kcycle`) | bench `+test=workload` |
| SLVT share | at most 35% of cells | partition 10.8% (placed), top 17% (routed, first pass) | `make check-slvt-voq_port` |
| port budgets | north 400, south 500, west 550, AHB 450 ps | constrained and met in both modes | sign-off, sdc and slack |
| utilization at the floorplan | 52% | partition 52.0%; top regions sized at 52% (W 45%, C 49% after placement) | floorplans |
| plain channels | at most 12 um | spine 11.88 um, gaps 2.16 um | top floorplan |
| routing layers | partition M1 to M6, top M1 to M7, supply M8 and M9 | as specified | sign-off, routing |
| static IR drop | partition 1.0%, top 2.0%, 3% in sum | partition 0.84%; top 1.37% over its M9 pins, not yet over the bump plan | sign-off, ir |
| withdrawn 128x64 macro | in no netlist | absent from every netlist under `build/` | `make check-withdrawn` |
| port latencies | the specification's table | every row checked | bench `+test=latency` |
| partition size | about 24,000 cells | 13,845 at synthesis, 16,827 placed and routed | `runs/synth_classes.rst` |
| top size | about 14,000 cells of its own | 23,358 at synthesis | `runs/synth_top.rst` |

The runs and their records are in `runs/` (`runs/index.rst` has the table).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface, design review, integration notes |
| `rtl/`, `macros/` | RTL of both levels, behavioural models of the two macros |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, directed cases |
| `flow/` | kit set-up, constraints, floorplan, grid, scan, clock, routing and view scripts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `checks/` | the project's own checks |
| `signoff/`, `designs/`, `design.json` | sign-off configurations and design descriptions |
| `runs/` | run records |

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench and mutant checks at both levels, the project's own checks on their bad
inputs, the four-state reset runs, the partition's flow through placement, the
equivalence check of its placed netlist against the RTL, the scan shift through
the partition's chains, the early sign-off run of each level and the
placed-design checks, and ends with a line `N passed, N failed`.

`make` rebuilds every result from a clean checkout, and `make signoff` takes
both levels to GDS, runs the sign-off command on each and then the project's
own checks (scan shift, four-state reset, flat timing, IR sum and the rest).
Build results go to `build/`, which may be a link to a folder elsewhere.

The project needs the installed sign-off command `signoff`, which judges the
design (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the
ASAP7 platform, Verilator, and the tools listed in `tools/README.rst`.
