# lbp_tracker

`lbp_tracker` is a local binary pattern target tracker for a 1,000 fps
industrial vision processor, implemented in IHP SG13G2 at 135 MHz. It takes a
sensor stream of four 8-bit pixels per clock, follows one 32 x 32 object
window by matching subregion histograms of uniform LBP codes, and returns the
window's new position and SAD once per frame on a valid/ready port. A 177-bit
write stream of the neighbouring blocks crosses it in exactly two cycles. The
block holds about 32,000 logic cells and ten SRAMs, with an APB register file
on its own 50 MHz clock.

![Routed layout of run S6](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is in [doc/design_review.rst](doc/design_review.rst). The
chip integration notes are in [doc/integration.rst](doc/integration.rst).

## Status

The whole sign-off run on the routed database of run S6 (commit 41c5cf8)
gave SIGNOFF PASS with 29 checks passed, in the modes `func` and `shift` at
slow, typical and fast. The command did not check the layout density rules,
as its DRC note says. The project's own checks pass: on S6 the scan shift
simulation of the routed netlist, the hold-fix share and the floorplan and
scan check, and on the frozen RTL, in CI run C4, the four-state reset check
and the update bound. One target of the
plan stays open in `signoff/pending`: the densest 100 um tile of the centre
column is 83.7% after placement, against 70%. The kit-update ECO has not
started. The pieces of `make signoff` were run one by one on S6, and the
target itself has not been run end to end.

The RTL is frozen at commit 56b5e42, and the die at 2146.56 x 1428.84 um
(3.067 mm2). `make gds` builds the routed database and GDS from a clean
checkout, with nine scan chains stitched by placement and a scripted ECO
stage for the last hold, slew and load fixes. The runs from the freeze to S6
are recorded in [runs/signoff_freeze.rst](runs/signoff_freeze.rst). The
table below gives the targets against the measured results, each with the
run that made it and its commit.

Runs are recorded in [runs/index.rst](runs/index.rst). Placement figures use
clocks without a tree and parasitics estimated from placement, so they are not
sign-off figures. Sign-off figures come from the command's own extraction,
with each mode and corner in a session of its own.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | S6, 41c5cf8 |
| Core clock, setup at slow | 135 MHz (7.407 ns), 0.22 ns uncertainty, 5% OCV | WNS +0.405 ns, TNS 0 (`u_match.position_y[2]` to `res_data[18]`); +2.400 ns at typical, +2.751 ns at fast | S6, 41c5cf8 |
| Hold at fast | met, 0.05 ns uncertainty | +0.015 ns in both modes (`pix_line_start` to the capture port register); +0.104 ns at slow | S6, 41c5cf8 |
| Modes | `func`, and `shift` at 25 MHz | both signed off at slow, typical and fast; shift setup +0.833 ns at slow, hold +0.015 ns at fast | S6, 41c5cf8 |
| APB clock | 50 MHz, asynchronous | crossings pass (two-stage synchronizers, qualified bundles) | S6, 41c5cf8 |
| Port budgets | pixel 2.6 ns, through bus 3.3 in and out, result 3.0, APB 8 | constrained and met at sign-off (clocks, constrained, slack) | S6, 41c5cf8 |
| Outline | 3:2, 52% starting utilization | die 2146.56 x 1428.84 um (3.067 mm2, frozen), core 2136.96 x 1421.28 um, 52.00%; 57.13% placed, 60% with the tree, repair and ECO cells | S3, 678e4ec |
| Layers | Metal1 to TopMetal1, TopMetal2 free | routing check passes, nothing on TopMetal2 | S6, 41c5cf8 |
| Static IR drop | 3% per rail | 0.17% VDD (2.06 mV), 0.10% VSS (1.19 mV), fed at 210 VDD and 198 VSS crossings of chip TopMetal2 straps every 150 um (doc/integration.rst) | S6, 41c5cf8 |
| Power | from the sustained workload | 57.45 mW at typical | S6, 41c5cf8 |
| Clock tree | SRAM clocks about 0.8 ns ahead at slow, leaves of at most 8 | clk insertion 3.20 ns, leaf spread 0.572 ns at slow; SRAM clocks 0.58 to 0.79 ns ahead | S3, 678e4ec |
| Hold-fix cells | under 8% of cell area | 1.12% (650 delay cells and 2 buffers, `scripts/hold_share.py`) | S6, 41c5cf8 |
| Routing | no overflow, no DRC | global route overflow 0, router markers 0; DRC 0 markers in 862 rules, density rules not checked; LVS passes | S6, 41c5cf8 |
| Scan | nine chains, 8 on clk, 1 on pclk | 8 x 1,048 and 252 flops, shift simulation passes on the routed netlist (`tests/scan/run.sh`) | S6, 41c5cf8 |
| Update time | within 2,500 cycles | 1,883 cycles at COLUMNS 12; 1,918 at 8 and 1,937 at 24 | bench, 56b5e42 |
| Size | about 32,000 cells | 32,496 logic cells at COLUMNS 12; 40,212 cells after scan, the tree, repair and the ECO, with 9,511 tie cells, 95 antenna diodes and fill aside | S5, c949094 |
| Coverage and mutants | 90% lines and branches | 100% lines, 99.5% branches; 18 of 20 control mutants killed | function run, 56b5e42 |
| Centre-column density | guide regions under 70% | 83.7% in the densest 100 um tile (open, `signoff/pending`) | S3, 678e4ec |
| Kit update ECO | every target under the new kit, 4% of instances | not started | none |

### RTL freeze

The RTL was frozen at commit 56b5e42, after the last changes that the runs
called for. pready is now a register, because run S1 found presetn joined to
pready through the test bypass with no register (shift output budget missed by
0.791 ns), and the match clamps a move by limits that the sequencer registers
when it applies the sizes, because run S1 missed setup by 0.495 ns from the
update phase through the bundle-size mux into the position registers. From
the freeze on, CI runs coverage (100% of lines and 99.5% of branches, against
90%) and mutants (18 of 20 control mutants killed; the two survivors are
analysed in the design review).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model in Python and the generator of `tests/cases/` |
| `tests/` | model tests, unit testbenches, case files, four-state reset check, scan shift simulation |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's repair variant |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | tools: content stamps, unit table, floorplan and scan check, hold-fix share, feed points, test suite |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and records of the runs that decided something |
| `doc/` | specification, interface, design review, integration notes |

## Tools

The project needs the installed tools `yosys` (with `read_slang`),
`openroad`, `sta`, `verilator`, `iverilog`, `klayout`, Python 3 with pytest
and numpy, the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`, the flow platform
files under `$FLOW_HOME/platforms/ihp-sg13g2`, and the sign-off command
`signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off. The SDC sources the command's helper `/opt/signoff/sdc.tcl` for
the port budgets, as the command requires.

## Use

| Command | Result |
|---|---|
| `make test` | the test command: model tests, unit benches, four-state reset check, update bound, sign-off function checks (lock, design, bench, mutants, coverage), the flow through placement, the floorplan and scan check, the scan shift simulation and the early sign-off run |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages into `build/lbp_tracker/` |
| `make cts`, `make route`, `make finish`, `make gds` | clock tree, routing with the routed repair, the ECO stage, fill and GDS |
| `make views` | hand-off views (LEF, Liberty per corner, SPEF, SDC, netlists) into `build/lbp_tracker/views/` |
| `make signoff` | the routed database, GDS and views, the whole sign-off run with `--record`, and the project's own checks: scan shift simulation on the routed netlist, hold-fix share, floorplan and scan check, four-state check, update bound |
| `tests/scan/run.sh [--break] [NETLIST]` | scan shift simulation through the nine chains; `--break` breaks one chain to show the check failing |
| `make cases` | regenerate `tests/cases/` from the model |
| `tb/run_local.sh` | the testbench alone, every run |

`build/` may be a link to a folder elsewhere. A stage reruns when the content
of its inputs changes, not their dates.
