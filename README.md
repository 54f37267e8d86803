# Chafer-NBR

Chafer-NBR is the NAND bridge block of an SSD bridge die. It connects one
80 MHz controller channel to eight NAND die ports in two stacks of four. Each
stack runs on its own 33 MHz clock, which can stop at any edge, and has its own
reset. Read data from each die is gathered into 32-bit words in a gearbox FIFO,
held in that port's 512x32 SRAM until its burst is complete, and sent on the
channel in slots granted by a weighted round-robin scheduler. Write data and
die operations travel the other way. A 10 MHz serial register ring holds the
configuration and the status. The block is one flat level, `chafer_nbr`, in
sky130hd with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, signed off at
ss 1.60 V 100 C. Because it is the only level, the sign-off command's own
timing is flat timing.

![Chafer-NBR after routing: the SRAM field in the middle, logic in blue, the stack logic in the west band](runs/full_pass.png)

## Targets and results

Each figure names the run that produced it. The routed figures come from
the first full pass (runs/full_pass.rst): the flow on commit 8423342 to GDS,
the last repairs (`make eco`) on commit 7627c10, and `signoff run` on the
result. Figures on SRAM paths rest on the SRAM's typical-only Liberty with a
10% derate, and power and IR drop on its 5 mW per macro, so they are
estimates.

| Item | Target | Measured | Run |
|---|---|---|---|
| Size | about 36,000 instances | 37,721 cells after synthesis (36,121 logic cells, 13,225 registers); 52,047 placed after the last repairs | full pass, sign-off `size` and `placement` |
| Outline | 1.3 : 1, 45% at first placement, fixed at RTL freeze | die 2887.88 x 2228.08 um (6,434,428 um2), core 2860.28 x 2197.76 um; 45.9% at placement, 47.7% after routing | `make check-floorplan`, sign-off `placement` |
| SRAM row pitch and offset | 510.6 um, tops on one grid offset | 510.6 um, 1.20 um above the 6.9 um grid on all eight | `make check-floorplan` |
| Layers | met1 to met4 for signals, met4 and met5 for the grid | as targeted | sign-off `routing` |
| Setup, every mode and corner | 0 failing | 1 endpoint at func ss, -0.033 ns, after the last repairs | sign-off `slack` |
| Hold, every mode and corner | 0 failing | met, worst +0.054 ns at ff | sign-off `slack` |
| Recovery and removal | met in both modes at ss and ff | met | sign-off `slack` |
| Skew at ss | core 0.6 ns, each stack 0.5 ns | core 0.889 ns, stack A 0.593 ns missed; stack B 0.473 ns met | `make clock-report`, routed |
| Insertion delay at ss | core 3.5 ns, each stack 3.0 ns | core 4.618 ns, stack A 3.458 ns, stack B 3.420 ns, missed | `make clock-report`, routed |
| Clock-pin slew at tt | 150 ps | 98.5 ps | sign-off `clocks` |
| Slew and capacitance | Liberty's and the SDC's limits | 240 pins over the 0.75 ns slew limit and 30 over a capacitance limit at ss | sign-off `electrical` |
| Antennas, DRC, LVS | none | none | sign-off `antenna`, `drc`, `lvs` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed, `slack` and `electrical` open with their rows in `signoff/pending` | full `signoff run` on the repaired layout, commit 3c6f430 |
| Global route overflow | 0 | 0 | full pass |
| Static IR drop | 3% per rail, 5 mW per SRAM | VDD 0.330%, VSS 0.317% | sign-off `ir` |
| Power on the workload | none set | 107.4 mW, of which 75.5 mW in the SRAMs and 16.4 mW in the clock trees | sign-off `power` |
| Read slots, eight ports at 33 MB/s | at least 82.0% | 82.52% | bench `workload` |
| Die-bus pauses in the workload | 0 | 0 (also 0 at weights 15 and 1) | bench `workload`, `workload_weighted` |
| Stop/restart | 10 stops and 2 resets of stack A in at most 40,000 core cycles | 10 stops, 2 resets, 37,993 cycles | bench `stop_restart` |
| Stop/restart word errors | 0 | 0 | bench `stop_restart` |
| Stack B pauses during stop/restart | 0 | 0 | bench `stop_restart` |
| Read latency | at most 6 core cycles | 6, fixed by the pipeline registers | Chafer-NBR design specification, Read path |
| Write latency | at most 4 core cycles | 3, fixed by the pipeline registers | Chafer-NBR interface specification, Write direction |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, also in CI |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 90% | sign-off `mutants` |
| Gate-level simulation | the bench on both netlists | passes | sign-off `gatesim` |
| Scan shift and four-state reset | every chain, no unknown control output | 16 chains (8 core chains of 815 or 816 flops, 3 on each stack of 914, 2 on the ring of 609 and 610) shift with the right lengths and contents; no control output unknown after reset on the RTL, the synthesized and the final netlist | `make check-scan`, `make check-xprop` on the final netlist, each failing on its bad input |

## Status

The RTL is frozen at commit ac466d2, with the outline above (Chafer-NBR
design specification, Floorplan, Freeze). The first full pass has been
made: the frozen RTL went through synthesis, scan, the designed clock
trees, routing on met1 to met4, antenna repair, fill and GDS, then the
last repairs on the routed database, and a full `signoff run` in both modes
at the three corners. That run is not clean, and the block is not signed
off. Each miss stands in `signoff/pending` with its figure: sign-off items
under `chafer_nbr:CHECK:ITEM`, and misses of the project's own scripts
under keys without a colon, among them the four mutants that survive the
sign-off draw, which still need better tests (the command keeps one list
of open items, so these stand there and not in `tb/`).

The main open items are the clock trees' insertion delay and skew at ss,
which trace back to logic spread across the die (runs/full_pass.rst and
runs/first_pass.rst), and the slew and capacitance misses on eight nets that
the last repairs routed again on much longer paths.

## Test command

`bash .ci/run`, which installs what it needs and runs `make ci`:

- `signoff run signoff/chafer_nbr.toml --only lock,design,bench,coverage,mutants`;
- the flow through synthesis, floorplan, global and detailed placement, with
  `make check-flow` (unconstrained endpoints, constraints that match nothing,
  illegal macros, unconnected supplies), `make check-floorplan` and its fault
  target, and `signoff run --early` on the placed database.

It closes with a line `N passed, N failed`. On a clean clone of a5d6cfb,
with an empty home directory, it ended `2 passed, 0 failed` in 24 minutes.

## Sign-off and other targets

`make signoff` is the full sign-off, outside CI. From a clean checkout it
runs the flow to GDS (`make finish`), the last repairs on the routed
database (`make eco`, `flow/eco.tcl`, in the flow variant `base_eco`), the
hand-off views (`make handoff`, into `build/handoff/`), `signoff run
signoff/chafer_nbr.toml`, and the project's own checks on the final
layout: `make check-floorplan` (utilization against the 45% start, keep-outs,
pin sides, macro offsets and orientation, chains), `make clock-report`
(insertion delay, skew and clock-path slew of every tree at every corner in
both modes, macro clock pins counted), `make check-scan` (a pattern through
every chain, lengths and contents) and `make check-xprop` (four-state reset
simulation in Icarus), each with its fault target. It fails if any step
fails. In the first full pass these steps were run one at a time; `make
signoff` itself has not yet run from a clean checkout in one go. The flow
to GDS took about 100 minutes on 8 threads, the last repairs about 22 and
the sign-off run about 25 on 10 cores.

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
