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
`doc/images/solstice_voq_routed.png`, drawn from the release 1.4 run: the
eight partitions on a south band of port buffers, under a spine, with the link intake at the west end, the
backlog sum and map writes in the middle and the AHB-Lite slave at the east
end.

## Status

**Release 1.4 is the release** (see Releases below). It runs the hold ECO's
threshold swap as the specification states it: a launching register now
takes its SLVT twin in the order of its clock-to-output delay, where before
it was tried after every other cell of its path (specification, Hold ECO;
`runs/top_ahb_repair.rst`). RTL, netlists, placement and wiring are those of
release 1.3. Release 1.3 mended the AHB-Lite slave, which takes every address
phase by the AHB-Lite rule once out of reset and holds the data phase of one
taken before the map is initialised (specification, AHB-Lite slave). No
earlier ECO script or metal patch is left out of the flow: the hold ECO is a
stage of every build.

The release run was one `make signoff SIGNOFF_JOBS=12` from an empty build
folder on a clean clone of commit `e4c8848`, with the locked limits compared
(52 min 49 s here). It gave `SIGNOFF PASS` for `voq_port` (28 passed) and
`solstice_voq` (29 passed), and all 24 own checks passed, the crosstalk bound
included (setup +8.2 ps at SS, hold +15.4 ps at SS and +5.0 ps at FF). The
release bars (`signoff run signoff/NAME.toml --release`) then ran on that
build: `SIGNOFF PASS` for `voq_port` (29 passed) and `solstice_voq` (30
passed), nothing open. The integration tables (`doc/integration_tables.rst`),
the hand-off views and the routed picture come from that build, and every
figure below names that run. Against release 1.3, the top's hold at FF fell
from +11.9 to +10.2 ps and at SS from +29.3 to +28.0 ps, on a scan path out of
a swapped register, and its setup at SS from +54.2 to +53.5 ps. Every other
figure is the same. Some of the project's own job targets were missed, and
so was the descriptor storage. Each stands with its figure in
`signoff/pending` (rows with keys of the project's own, which sign-off does
not judge), in the record and under "What is open" below. The open items
below from the hold ECO's setup steps on have rows there too.

## Releases

A release names the commit its `make signoff` was run on and the commit that
released it. Tags are not used, since they do not travel with every copy.

| Release | Run on | Released by | What it brought |
|---|---|---|---|
| 1.0 | `a71d804` | `30bc20f` | both levels signed off, hand-off views, integration notes |
| 1.1 | `119acd0` | `690a594` | the top's clock tree to the candidate table's gates, clock balance at global route, hold repair on extraction-like estimates, surplus hold buffers removed |
| 1.2 | `be9fe94` | `4338589` | the clock trunk isolated in the spine, a crosstalk bound on the clock nets, a crosstalk allowance on the inputs, a scripted hold ECO under the bound after routing |
| 1.3 | `9b38d31` | `011a9d7` | the AHB-Lite slave takes every address phase once out of reset and holds its data phase until the map is initialised; the hold ECO gives setup back under the bound and restores a lost port buffer |
| 1.4 | `e4c8848` | `405be37` | the hold ECO's swap takes a launching register by its delay |

| Target | Specification | Measured | Run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | met | partition +59.0 ps; top +53.5 ps | release 1.4 run, sign-off of each level |
| hold at SS and FF, 8 ps | met | partition +36.0 ps (SS), +10.7 ps (FF); top +28.0 ps (SS), +10.2 ps (FF) | release 1.4 run, sign-off of each level |
| flat timing across both levels | met | setup +41.7 ps at SS, hold +28.0 ps at SS and +10.2 ps at FF, both modes | release 1.4 run, `make check-flat-timing` |
| crosstalk bound on the clock nets (the project's own) | no negative slack | setup +8.2 ps at SS, hold +15.4 ps at SS and +5.0 ps at FF, both modes | release 1.4 run, `make check-crosstalk-bound` |
| port skew, clock-pin slew | 50 ps of the mean; 60 ps at TT | partition 5.8 ps, 25.0 ps; top 12.1 ps, 48.9 ps | release 1.4 run, sign-off clocks |
| throughput | 1000 descriptors per 1000 cycles per port | 1000 (`FIGURE desc_per_kcycle`) | release 1.4 run, bench `+test=workload` |
| message rate | one message per cycle, apart from the sweep's hold (at least 937.5 per 1000 at 64-cycle ticks) | 967 per 1000 cycles on a saturated one-bank stream (`FIGURE msg_per_kcycle`) | release 1.4 run, bench `+test=messages` |
| SLVT share | at most 35% of cells | partition 7.9% (placed), top 15.6% (routed) | release 1.4 run, `make check-slvt-voq_port`, `check-slvt-solstice_voq` |
| port budgets | north 400, south 500, west 550, AHB 450 ps | constrained and met in both modes | release 1.4 run, sign-off sdc and slack |
| utilization at the floorplan | 52% | partition 52.0%; top regions sized at 52% | floorplans |
| plain channels | at most 12 um | spine 10.80 um, gaps 2.16 um | release 1.4 run, `make check-channels` |
| routing layers | partition M1 to M6, top M1 to M7, supply M8 and M9 | as specified | release 1.4 run, sign-off routing |
| static IR drop | partition 1.0%, top 2.0%, 3% in sum | partition 0.82% (VDD), 0.84% (VSS); top 1.65% and 1.56% over the bump plan; sum 2.46% and 2.40% | release 1.4 run, sign-off ir; `make check-ir-sum` |
| power | estimated | partition 29.4 mW; 243.5 mW for the whole block (macros' added power included) | release 1.4 run, sign-off power |
| withdrawn 128x64 macro | in no netlist | absent from every netlist under `build/` | release 1.4 run, `make check-withdrawn` |
| descriptor storage | 512 descriptors a partition | missed: 464 at `NUM_CLASSES` = 3, because each of the 48 queues keeps a reserved tail slot that holds no descriptor (by the same rule 480 at 2 and 496 at 1, not run) | release 1.4 run, bench `+test=cases` (case `intake`) |
| port latencies | the specification's table | every row checked | release 1.4 run, bench `+test=latency` |
| coverage | 90% of lines and branches | partition 100% and 100%; top 99.2% and 98.8% | release 1.4 run, sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | partition 30 and 20; top 30 and 19, the survivor being mutant 91, which no port can show (test plan) | release 1.4 run, sign-off mutants |
| partition size | about 14,000 cells at synthesis with `NUM_CLASSES` = 3 | 13,789 at synthesis, 16,522 placed and routed | release 1.4 run |
| top size | about 23,500 cells of its own at synthesis | 23,437 at synthesis, 37,653 placed and routed | release 1.4 run |
| outline | a strip of about 6:1 | die 784.296 x 129.06 um, partition 85.536 x 114.48 um | floorplans |

Figures rest on the typical-only macro models derated by 10%, so every timing
and power figure is an estimate. The whole block has 169,829 placed cells
(8 x 16,522 and 37,653) and 88 macros, against the early estimate of 206,000
cells. The partition came out at 13,789 cells at synthesis with the most
classes that the specification allows, and the design was neither padded nor
cut to meet the estimate (`runs/synth_classes.rst`).

The RTL last changed at commit `54492c5` (the AHB-Lite slave); `macros/` is unchanged since commit 992679b.
The die is 784.296 x 129.06 um, the partition 85.536 x 114.48 um.

What is open:

- The sign-off bench is built without the design's assertions. They run in
  `make check-bench-assertions` (all seven runs, in the four-state simulator),
  which CI and `make signoff` both run.
- Of the targets set for release 1.1 (`runs/top_clock.rst`), none was met
  in full on release 1.1, whose figures these are. The top held 2,152 hold
  buffers (target 2,000, release 1.0 had 3,994). The gated registers spread over 42.7 ps at SS (target 20, before
  52.6). The top's register mean stood 7.3 ps before the partitions' at SS
  and 3.7 ps after at FF (target 5, before 17 and 18), and delay cells could not
  bring both corners within 6.3 ps. Insertion at the port registers stayed
  near 500 ps at SS (target 400).
- Of the targets set for release 1.2 (`runs/top_crosstalk_allowance.rst`,
  Job targets), on the release 1.4 run the crosstalk bound at both corners,
  the hold at FF in the top and flat (+10.2 ps, target 9.9), port skew
  (12.1 ps, target 25), top setup (+53.5 against release 1.1's +46.8 ps) and
  clock power (2.83 against 2.88 mW) are met. Missed: the 2,000 hold buffers
  (2,826, of which 105 from the hold ECO, after it took 29 of the flow's
  out), the partitions' register spread of at most 15 ps at SS (21.6 ps on
  sign-off's extraction, 9.7 ps on the flow's), coupling of at most 10% on
  four of the eight clock runs (root 14.8%, W registers 17.5%, W gates
  22.1%, E 10.1%), the trunk halves within 10 ps on sign-off's extraction at
  SS (15.1 ps; 8.1 ps at FF, 4.7 and 2.1 ps on the flow's), and the top's
  placed cells, cell area and own power, which stand 3.0%, 2.5% and 1.4%
  above release 1.1's (`runs/top_ahb_repair.rst`).
- The hold ECO's setup steps (port buffer, hold-buffer removal and SLVT
  twins, and the 30 ps floor at partition pins, which rests on the one path
  that the flat bound read 18.6 ps below the model) have had no review of
  their own. The port-buffer step puts an output port's buffer after the
  driver, so any other load on that net would sit behind it; no output port
  has needed one in a run so far.
- The AHB-Lite slave takes an address phase on HSEL, HREADY and HTRANS alone,
  not also on its own HREADYOUT. This matters only on a bus whose HREADY does
  not follow the selected slave's HREADYOUT, which breaks AHB-Lite.
- The hold ECO's review left two low findings open: its rule of the pin
  nearest the start may pad a functional pin for an end on a scan input, and
  its stamp leaves out the Liberty lists of the Makefile (design review, hold
  ECO). The ECO edits in a session of both corners, which passes by the fast
  library's extra XOR2xp5 and XNOR2xp5 arcs, so its result is timed again one
  corner a session and judged by the flat bound.
- The crosstalk allowance's own review left two low findings open: the
  synthesis and view sessions keep it at 0 only because their environment
  lacks the setting, and the test chains' heads stand far from the
  east-edge test pins (design review, crosstalk allowance).
- The clock trim reads the flow's own extraction, which puts the trunk
  halves 4.7 ps apart at SS where sign-off's puts them 15.1 ps apart on the
  release 1.4 run (design review, spine clock rule). `make signoff` now also
  reports the clock groups on sign-off's extraction
  (`make report-clock-groups-signoff`).
- The gate branch's last leg of about 170 um has no repeater, the leaves are
  sized against the edge limit at SS rather than at TT, and the flow reads
  the partitions' insertion at FF at the SS pin slew.
- The hand-off GDS draws the register files and the route table from their
  LEF abstracts, because the kit has no layout for them.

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
bench, coverage and mutant checks at both levels, the project's own checks on
their bad inputs, the top's bench again with the design's assertions
(`make check-bench-assertions`), the partition budgets, the flat timing and
crosstalk bound on their small cases, the four-state reset runs, the partition's flow through placement, the equivalence check of its
placed netlist against the RTL, the scan shift through the partition's
chains, the early sign-off run of each level and the placed-design checks,
and ends with a line `N passed, N failed`. The sign-off command builds the
bench without the design's assertions, so only `make check-bench-assertions`
checks them.

`make` rebuilds every result from a clean checkout and gathers the hand-off
views of both levels in `build/handoff/` (GDS with the macros drawn from their
abstracts, LEF, Liberty for each corner, netlist, SPEF and each mode's SDC per
corner). `make signoff` takes both levels to GDS, runs the sign-off command on
each, recording its figures in `runs/signoff.csv`, and then the project's own
checks (flat timing, the crosstalk bound on the clock nets, IR sum, scan
shift, four-state reset, bench with assertions, partition budgets, the top's
clock, hold-buffer and clock-coupling reports, and the hand-off views read
back). Build results go to `build/`, which may be a link to a folder
elsewhere. The build runs with a plain `make`, and `make -j` stops with a
message, because the layout flow's own steps are ordered for a serial run.

The flow never reads the installed ASAP7 platform. `make kit` runs
`flow/kit_setup.sh`, which copies `$FLOW_HOME/platforms/asap7` to
`build/kit/asap7` and removes every view of the withdrawn 128x64 register file
`fakeregfile_128x64` (LEF, Liberty and Verilog model), stopping with an error
if one is left. It then writes a checksum manifest, `build/kit/asap7.sha256`,
which changes only when the copy's content does, and every later step and
both sign-off configurations read that copy. `make check-withdrawn` fails if
any netlist or DEF under `build/` names the withdrawn macro. The integration
notes (`doc/integration.rst`) give the details.

The project needs the installed sign-off command `signoff`, which judges the
design (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the
ASAP7 platform, Verilator, KLayout's Python module, and the tools listed in
`tools/README.rst`, which also says which tool runs each step.
