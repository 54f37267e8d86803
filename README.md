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

![Placed Chafer-NBR at GEARBOX_DEPTH 16: the SRAM field in the middle, logic in blue](runs/placement_depth16.png)

## Targets and results

Each figure names the run that produced it and the commit it ran on. Figures
on SRAM paths rest on the SRAM's typical-only Liberty with a 10% derate, so
they are estimates.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Size | about 36,000 instances | 38,053 cells after synthesis at depth 16 (26,473 at depth 8) | runs/placement_depth16.rst, a20be37 |
| Outline | 1.3 : 1, 45% at first placement | core 2860.3 x 2197.8 um, die 2887.88 x 2228.08 um, 45.8% | runs/placement_depth16.rst, CI flow on d67879a |
| SRAM row pitch and offset | 510.6 um, tops 0.8 um above the 6.9 um grid | 510.6 um, 0.80 um on all eight | `make check-floorplan`, CI flow on d67879a |
| Core clock at placement | WNS no worse than -0.63 ns at ss | +1.158 ns at ss, +4.713 ns at ff, TNS 0 (ideal clocks) | runs/placement_depth16.rst, CI flow on d67879a |
| Read slots, eight ports at 33 MB/s | at least 82.0% | 82.52% | bench `workload`, b4e8360 |
| Die-bus pauses in the workload | 0 | 0 (also 0 at weights 15 and 1) | bench `workload`, `workload_weighted`, b4e8360 |
| Stop/restart | 10 stops and 2 resets of stack A in at most 40,000 core cycles | 10 stops, 2 resets, 37,993 cycles | bench `stop_restart`, b4e8360 |
| Stop/restart word errors | 0 | 0 | bench `stop_restart`, b4e8360 |
| Stack B pauses during stop/restart | 0 | 0 | bench `stop_restart`, b4e8360 |
| Read latency | at most 6 core cycles | 6, fixed by the pipeline registers | Chafer-NBR design specification, Read path |
| Write latency | at most 4 core cycles | 3, fixed by the pipeline registers | Chafer-NBR interface specification, Write direction |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff run --only ... coverage`, b4e8360 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff run --only ... mutants`, b4e8360 |
| Bench run time | ten runs under 40 s together | 40.0 s of Verilator time on a loaded machine, 27 to 35 s on a quieter one | `signoff run --only bench`, b4e8360 |
| Skew and insertion delay at ss | core 0.6 and 3.5 ns, each stack 0.5 and 3.0 ns | skew 0.49, 0.47, 0.44 ns met; insertion 4.48, 3.34, 3.54 ns missed (placement estimates, no derate) | runs/first_pass.rst, depth-16 tree, f740e8b scripts |
| Global route overflow | 0 | 0 at depth 8; 26 at depth 16, at the port 4 and 5 SRAM tops | runs/first_pass.rst |
| Static IR drop | 3% per rail, 5 mW per SRAM | not yet run | open |
| Sign-off | SIGNOFF PASS | no full run yet | open |

## Status

Closed: the specification (`doc/`), the protocol models (`make model`), the
RTL at full size, the testbench with its reference model, the constraints of
both modes, and the flow through placement on the designed floorplan with
scan chains. CI holds all of these.

Open: the clock trees meet skew but not insertion delay at ss, because the
logic of the eight ports spreads across the west band and up to the east
SRAM column instead of keeping to each stack's quarter; the depth-16 layout
stops at global route with 26 overflows at two SRAM top edges; only the
depth-8 placement has been taken to GDS (router DRC 0, hold not trusted on
incomplete clock parasitics); no full sign-off run, power, IR drop, DRC or
LVS has been made, and the RTL is not frozen. The block is not signed off.
Misses of the bench stand in `tb/pending` (empty now); misses of the full
sign-off run will stand in `signoff/pending` with their figures.

## Test command

`bash .ci/run`, which installs what it needs and runs `make ci`:

- `signoff run signoff/chafer_nbr.toml --only lock,design,bench,coverage,mutants`;
- the flow through synthesis, floorplan, global and detailed placement, with
  `make check-flow` (unconstrained endpoints, constraints that match nothing,
  illegal macros, unconnected supplies), `make check-floorplan` and its fault
  target, and `signoff run --early` on the placed database.

It closes with a line `N passed, N failed`. On a clean clone of d67879a it took 28 minutes (function checks 5, flow 23).

Other targets: `make cts`, `make route` and `make finish` continue the flow
to GDS, `make clock-report` measures every clock tree at every corner in both
modes, `make model` runs the two Murphi models (outside CI), `make
check-xprop` and `make check-scan` run the project's own four-state and scan
shift simulations on the placed netlist, `make timing` reports slack by path
group after placement, and `make power-sources` prints the grid's feed points
for the sign-off configuration.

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
| `tb/` | top-level testbench, NAND die, channel and ring agents, reference model; `tb/pending` |
| `doc/` | design specification, interface specification, integration notes, protocol models, review table |
| `model/` | Murphi models of the message protocol and the scheduling pipeline |
| `constraints/` | SDC of modes `func` and `shift`, and the flow's own SDC |
| `flow/` | flow settings and Tcl scripts by stage, floorplan and flow checks |
| `checks/` | four-state reset simulation and scan shift simulation |
| `signoff/` | sign-off configuration and the specification's locked limits; `signoff/pending` |
| `runs/` | run records, layout pictures and report excerpts |
| `tests/cases/` | bad inputs that each own check must fail on |
