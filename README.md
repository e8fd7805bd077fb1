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
`doc/images/solstice_voq_routed.png`: the eight partitions on a south band of
port buffers, under a spine, with the link intake at the west end, the
backlog sum and map writes in the middle and the AHB-Lite slave at the east
end.

## Status

The design is **not signed off**. Both levels have been taken to GDS and
through a whole sign-off run, with the lock compared and the figures recorded
in `runs/signoff.csv`. The partition gives `SIGNOFF PASS`. The top passes every
check but one item of `clocks`: one register behind the candidate table's
clock gates stands 0.98 ps outside the 50 ps port-skew band, and
`signoff/pending` lists it. Flat timing across both levels, the IR sum and
every other own check pass. The run records are
`runs/solstice_voq_third_pass.rst` and `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | met | partition +45.6 ps; top +17.6 ps | sign-off of each level, third pass |
| hold at SS and FF, 8 ps | met | partition +13.1 ps (FF); top +9.3 ps (FF) | sign-off of each level, third pass |
| flat timing across both levels | met | setup +17.6 ps at SS, hold +25.0 ps at SS and +9.3 ps at FF, both modes | `make check-flat-timing`, third pass |
| throughput | 1000 descriptors per 1000 cycles per port | 1000 (`FIGURE desc_per_kcycle`) | bench `+test=workload` |
| SLVT share | at most 35% of cells | partition 10.1% (placed), top 11.9% (routed) | `make check-slvt-voq_port`, `check-slvt-solstice_voq` |
| port budgets | north 400, south 500, west 550, AHB 450 ps | constrained and met in both modes | sign-off, sdc and slack |
| utilization at the floorplan | 52% | partition 52.0%; top regions sized at 52% (W 53.2%, C 52.6% after placement) | floorplans |
| plain channels | at most 12 um | spine 11.88 um, gaps 2.16 um | `make check-channels` |
| routing layers | partition M1 to M6, top M1 to M7, supply M8 and M9 | as specified | sign-off, routing |
| static IR drop | partition 1.0%, top 2.0%, 3% in sum | partition 0.84%; top 1.65% (VDD) and 1.56% (VSS) over the bump plan; sum 2.46% and 2.40% | sign-off, ir; `make check-ir-sum` |
| power | estimated | partition 29.3 mW; top 243.2 mW for the whole block, 8.5 mW of it the top's own cells (macros' added power included) | sign-off, power |
| withdrawn 128x64 macro | in no netlist | absent from every netlist under `build/` | `make check-withdrawn` |
| port latencies | the specification's table | every row checked | bench `+test=latency` |
| coverage | 90% of lines and branches | partition 100% and 100%; top 99.2% and 98.8% | sign-off, coverage |
| partition size | about 24,000 cells | 13,789 at synthesis, 16,716 placed and routed | `runs/synth_classes.rst` |
| top size | about 14,000 cells of its own | 23,367 at synthesis, 40,000 placed and routed | `runs/synth_top.rst` |
| outline | a strip of about 6:1 | die 784.296 x 129.06 um, partition 85.536 x 114.48 um | floorplans |

Figures rest on the typical-only macro models derated by 10%, so every timing
and power figure is an estimate. The whole design has 173,728 placed cells
(8 x 16,716 and 40,000) and 88 macros, against the plan's 206,000 cells, because the
partition came out at 13,789 cells at synthesis with the most classes that
the specification allows (`runs/synth_classes.rst`).

The RTL is frozen at commit 992679b (`rtl/` and `macros/` unchanged since).
At freeze the die is 784.296 x 129.06 um, the partition 85.536 x 114.48 um,
and the flat utilization is 46.2% of the die (cells of both levels 25,258 um²,
88 macros 21,535 um²). From here an RTL change needs a reason from a report, a
review or a failing test.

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
bench, coverage and mutant checks at both levels, the project's own checks on their bad
inputs, the four-state reset runs, the partition's flow through placement, the
equivalence check of its placed netlist against the RTL, the scan shift through
the partition's chains, the early sign-off run of each level and the
placed-design checks, and ends with a line `N passed, N failed`.

`make` rebuilds every result from a clean checkout and gathers the hand-off
views of both levels in `build/handoff/` (GDS, abstract, Liberty for each
corner, netlist, SPEF and SDC). `make signoff` takes both levels to GDS, runs
the sign-off command on each, recording its figures in `runs/signoff.csv`,
and then the project's own checks (scan shift, four-state reset, flat timing,
IR sum, bump plan and the rest).
Build results go to `build/`, which may be a link to a folder elsewhere.

The project needs the installed sign-off command `signoff`, which judges the
design (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the
ASAP7 platform, Verilator, and the tools listed in `tools/README.rst`.
