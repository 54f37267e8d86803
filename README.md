# Chafer-NBR

Chafer-NBR is the NAND bridge block of an SSD bridge die. It connects one
80 MHz controller channel to eight NAND die ports in two stacks of four. Each
stack runs on its own 33 MHz clock, which can stop at any edge, and has its own
reset. Read data from each die is gathered into 32-bit words in a gearbox FIFO,
held in that port's 512x32 SRAM until its burst is complete, and sent on the
channel in slots granted by a weighted round-robin scheduler. Write data and
die operations travel the other way. A 10 MHz serial register ring holds the
configuration and the status. The block is one flat level, `chafer_nbr`, in
sky130hd with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, with
sign-off at ss 1.60 V 100 C. Because it is the only level, the sign-off command's own
timing is flat timing.

![Chafer-NBR, release 1.5 layout: SRAMs green, stack A dark blue, stack B light blue, the core side of the gearboxes orange, the ring purple, other core logic red](runs/release_1_5.png)

Release 1.5 is the layout of commit bca2e47 (run record Release 1.5), and
the block is signed off. Its RTL resets the ring's event number logic only
while `core_rst_n` and `ring_rst_n` are both low, so the numbers are kept
through a ring reset and a core reset that do not overlap, however close
together, and `event_number` lags its cause by at most 4 ring cycles
(design review rows 46 and 47). Its repair stage keeps a cell that a
repair round sized at its old size and place when legalization moved it
over 5 um. One `make signoff` from a clean checkout of bca2e47 beside the
locked limits, with an empty build folder, built the layout to GDS, ran
the repair stage, the hand-off views, the command and every own check, and
ended with exit status 0 after 197 minutes. The command's run ended
SIGNOFF PASS with 29 checks passed, the lock among them, and every own
check passed, `make check-eco-lengths` and `make clock-report` at every
corner in both modes among them. `signoff run --release` on 14c6b54
(these records), from a clean clone beside the lock with the same build
folder, ended SIGNOFF PASS with 30 checks passed and its 34 figures equal
to the recorded ones. The bench's runs took 42 s in the `make signoff` run
and 35.5 s in the release run, against the 40 s that the command asks
for, so the miss stays open in `signoff/pending`.

The layout is a new run of the flow from the changed RTL. No ECO or metal
change was made on release 1.4's routed database, so no ECO script or
patch is kept for it.

Release 1.4 (commit 2e41e67) had the RTL before this change, kept the
event numbers across a core reset alone, and was not signed off, because
`make check-eco-lengths` failed on one net in its `make signoff` (run
record Release 1.4). Release 1.3 (commit b18021b) had the RTL before that
and ended
SIGNOFF PASS in a `make signoff` that restarted from the repair stage in
the build folder of an earlier clean-checkout run (run record Release
1.3). Releases 1.0 to 1.2 have the RTL before the repairs of design review
rows 42 to 44 and the tree builder's clock trees, which the flow variant
`builder` keeps.

## Targets and results

The figures come from release 1.5's `make signoff` (run record Release
1.5), the command's own run and the own checks that it ran.
Figures on SRAM paths rest on the
SRAM's typical-only Liberty with a 10% derate, so they are estimates.

| Item | Target | Measured | Run |
|---|---|---|---|
| Size | about 36,000 instances | 37,701 cells after synthesis | sign-off `size` |
| Outline | 1.3 : 1, 45% at first placement, fixed at RTL freeze | die 2887.88 x 2228.08 um (6,434,428 um2), core 2860.28 x 2197.76 um; 50.8% after routing | `make check-floorplan`, sign-off `placement` |
| Floorplan groups | every register in its band | 0 outside in each of 20 groups (the east logic is left to the placer) | `make check-floorplan` |
| SRAM row pitch and offset | 510.6 um, tops on one grid offset | 510.6 um, 1.20 um above the 6.9 um grid on all eight | `make check-floorplan` |
| Layers | met1 to met4 for signals, met4 and met5 for the grid | as targeted | sign-off `routing` |
| Setup, every mode and corner | 0 failing | 0 failing; worst +0.125 ns at func ss | sign-off `slack` |
| Hold, every mode and corner | 0 failing | 0 failing; worst +0.053 ns | sign-off `slack` |
| Insertion delay at ss | core 3.5 ns, each stack 3.0 ns | core 3.392 ns, stack A 2.063 ns, stack B 2.100 ns; met in both modes, and at tt and ff | `make clock-report` |
| Skew at ss | core 0.6 ns, each stack 0.5 ns | core 0.494 ns, stack A 0.233 ns, stack B 0.264 ns; met in both modes, and at tt and ff | `make clock-report` |
| Port skew | the command's limits | core 0.185 ns (at most 0.5), scan clock in shift 0.773 ns (at most 1.5), stacks 0.129 and 0.143 ns (at most 0.909) at ss | sign-off `clocks` |
| Slew and capacitance | Liberty's and the SDC's limits | 0 pins over at every corner; worst slew 0.7241 ns (at most 0.75) at a clock gate's `GATE` input, worst capacitance 19.35 fF at an SRAM `dout1` pin (at most 27.56) | sign-off `electrical` |
| Global route overflow | 0 | 0 | flow, global route |
| Read slots, eight ports at 33 MB/s | at least 82.0% | 82.52% | bench `workload` |
| Die-bus pauses in the workload | 0 | 0 (also 0 at weights 15 and 1) | bench `workload`, `workload_weighted` |
| Stop/restart | 10 stops and 2 resets of stack A mid-burst in at most 40,000 core cycles | 10 stops and 2 resets, all mid-burst, 31,747 cycles (seed 1) | bench `stop_restart`, run record Stop and restart of stack A |
| Stop/restart word errors, stack B pauses | 0, 0 | 0, 0 | bench `stop_restart` |
| Read latency | at most 6 core cycles | 6, fixed by the pipeline registers | Chafer-NBR design specification, Read path |
| Write latency | at most 4 core cycles | 3, fixed by the pipeline registers | Chafer-NBR interface specification, Write direction |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, also in CI |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30) and 95% (19 of 20, one more proved equivalent); the two survivors cannot be seen at the ports | sign-off `mutants` |
| Bench time | within the command's 40 s | 42 s of simulation in the sign-off run, with the command's other checks on the machine (35.5 s in the release run, 48.4 s in release 1.4's); missed, in `signoff/pending` | sign-off `bench` |
| Antennas, DRC, LVS | none | none (DRC 0 markers, density not checked) | sign-off `antenna`, `drc`, `lvs` |
| Static IR drop | 3% per rail, 5 mW per SRAM | VDD 0.3346%, VSS 0.3248% | sign-off `ir` |
| Power on the workload | none set | 125.96 mW at tt (126.90 mW in release 1.4) | sign-off `power` |
| Clock-pin slew at tt | the command's 150 ps | 114.94 ps, 0 of 13,503 register and SRAM clock pins over | sign-off `clocks` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, the lock among them, and every own check passed (30, the record among them, in the release run) | `make signoff`, `signoff run --release` |

## Status

The RTL changed five times after the freeze at ac466d2, each for a reason
named in its commits: the read gearbox's one-hot entry select (bdfc516,
setup at func ss), `ce_n` held low while a write word is taken (0e1d212,
review case e), the repairs of event acknowledges, of the stacks'
handshake flops under the ring reset and of a stack reset behind parity
errors (52a19fa, 9a81c83, 8f73201; design review rows 42 to 44), and the
event numbers kept across a core reset (2928523, design review row 45),
and the event number logic reset only by overlapping core and ring resets,
with event_number's lag of 4 ring cycles (572e535, design review rows 46
and 47). The outline is unchanged. Every open item stands in `signoff/pending`
with its figure: misses of the project's own scripts under keys without a
colon. No item of the command is pending.

Closed in release 1.5: the event numbers returned to 0 by a ring reset
and a core reset close together, event_number's lag of 6 ring cycles, the
net that release 1.4's repair stage left at over twice its length, and one
`make signoff` from a clean checkout that passed every step. Open: the
bench's time in the sign-off run (42 s against 40), and the model's
`update_pending` check for a stack reset 5 or 6 ring cycles before a
load, which a probe found and which looks too strict rather than the
design wrong (`signoff/pending`).

## Test command

`bash .ci/run`, which installs what it needs and runs `make ci`:

- `signoff run signoff/chafer_nbr.toml --only lock,design,bench,coverage,mutants`;
- the flow through synthesis, floorplan and global placement (`make gplace`,
  which also stitches the scan chains and builds the reset trees), with
  `make check-flow` (unconstrained endpoints, constraints that match nothing,
  illegal macros, unconnected supplies), `make check-floorplan` and its fault
  target, each given `CHECK_STAGE=3_3_place_gp`, and `signoff run --early` on
  the globally placed database.

The standard cells of that database are not yet legalized, so the checks
print the legality of standard cells, the SRAM keep-outs and the reach of
the taps as NOT JUDGED, and the power grid is checked with its fixed
instances (SRAMs and taps) only. The other rules, the supply nets of every
cell and the scan chains are judged as on the legalized database.
`make place` goes on from the same database through resize and detailed
placement. At 64b446e, from an empty build folder, it gave `3_3_place_gp.odb`,
`3_place.odb` and `3_place.sdc` with the same sha256 as those that
`make signoff` built at 64b446e (run record Release 1.2).

`bash .ci/run` closes with a line `N passed, N failed`. On a clean clone of the CI
change (commit a244b8f), with an empty home directory, it ended `2 passed,
0 failed` in 12 minutes (725 s) on 8 threads, with other jobs on the
machine, on a clean clone of ab420d8 in 10 minutes (603 s), and on a clean
clone of bece8fd, with the repaired RTL and the trees by levels, in 13
minutes (804 s) beside two layout runs, on a clean clone of 935fff4
(release 1.3's records) in 13 minutes (784 s), and on a clean clone of
b2ce3a2 (release 1.4's RTL and bench) in 11 minutes (669 s) beside
`make signoff`, on a clean clone of 697a02f (release 1.4's records)
in 15 minutes (900 s), on a clean clone of bca2e47 (release 1.5's RTL,
bench and documents) in 11 minutes (635 s) beside `make signoff`, and on
a clean clone of 112551e (release 1.5's records) in 11 minutes (671 s). The
function checks took 4.5 minutes, synthesis 1, the floorplan
1, global placement 3.2, the three flow checks 1 and the early sign-off run
1.4. Before the change CI also ran resize and detailed placement, and took
56 minutes, 45 to 52 of them in the resize step.

## Sign-off and other targets

`make signoff` is the full sign-off, outside CI. From a clean checkout it
runs the flow to GDS (`make finish`), the last repairs on the routed
database (`make eco`, three rounds in the flow variant `base_eco`, each
editing in `flow/eco.tcl` and routing in `flow/eco_route.tcl`; the last
round, `flow/eco_electrical.tcl`, sizes the drivers of nets near their slew
and capacitance limits on the extraction and repairs hold), the
hand-off views (`make handoff`, into `build/handoff/`), `signoff run
signoff/chafer_nbr.toml --record`, and the project's own checks on the final
layout: `make check-floorplan` (utilization against the 45% start, keep-outs,
pin sides, macro offsets and orientation, chains), `make clock-report`
(insertion delay, skew and clock-path slew of every tree at every corner in
both modes, macro clock pins counted), `make check-scan` (a pattern through
every chain, lengths and contents) and `make check-xprop` (four-state reset
simulation in Icarus), the hand-off view checks (`make check-handoff` and
its fault target) and `make check-eco-lengths`, each own check with its
fault target. It fails if any step fails. On a clean clone of bca2e47,
from an empty build folder on 8 threads, it took 72 minutes to GDS
(placement 8, route 54), 71 for the repair stage, 5 for the hand-off
views, 28 for the sign-off run and 21 for the own checks, 197 in all, and
ended with exit status 0 (run record Release 1.5). The repair stage keeps
a cell that its first two rounds sized at its old size and place when
legalization moved it over 5 um (the `FLW-0977` lines that say `kept as` in each round's `eco.log`).

`make signoff VARIANT=builder` runs the same on the flow variant `builder`
(release 1.2's trees, no `scan_en` tree), signs off that variant's own
databases and records no figures.

The `signoff` command is the project's sign-off, and only SIGNOFF PASS is
signed off. The project's own scripts cover what it does not measure. The
block is a single flat level, so the command's own timing is flat timing.

`make model` runs the two Murphi models (outside CI), `make timing` reports
slack by path group after placement, and `make power-sources` prints the
grid's feed points for the sign-off configuration.

## Tools

The flow needs these, installed on the machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, Python 3, and the sky130A PDK with
`sky130_fd_sc_hd` and `sky130_sram_macros` in `$PDK_ROOT`. `make model` also
needs rumur, from Debian.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `chafer_nbr` |
| `tb/` | top-level testbench, NAND die, channel and ring agents, reference model |
| `doc/` | design specification, interface specification, integration notes, protocol models, review table |
| `model/` | Murphi models of the message protocol and the scheduling pipeline |
| `constraints/` | SDC of modes `func` and `shift`, and the flow's own SDC |
| `flow/` | flow settings and Tcl scripts by stage, floorplan and flow checks |
| `checks/` | four-state reset simulation and scan shift simulation |
| `signoff/` | sign-off configuration and the specification's locked limits; `signoff/pending` |
| `runs/` | run records, layout pictures and report excerpts |
| `tests/cases/` | bad inputs that each own check must fail on |
