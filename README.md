# lbp_tracker

`lbp_tracker` is a local binary pattern target tracker for a 1,000 fps
industrial vision processor, implemented in IHP SG13G2 at 135 MHz. It takes a
sensor stream of four 8-bit pixels per clock, follows one 32 x 32 object
window by matching subregion histograms of uniform LBP codes, and returns the
window's new position and SAD once per frame on a valid/ready port. A 177-bit
write stream of the neighbouring blocks crosses it in exactly two cycles. The
block holds about 32,000 logic cells and ten SRAMs, with an APB register file
on its own 50 MHz clock.

![Floorplan of run S6: SRAMs named, cells coloured by unit, through-bus band](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is in [doc/design_review.rst](doc/design_review.rst). The
chip integration notes are in [doc/integration.rst](doc/integration.rst),
and the kit-update ECO is described in [doc/eco.rst](doc/eco.rst).

## Status

The last signed-off database is that of run S6 (flow commit 41c5cf8): the
whole sign-off gave SIGNOFF PASS with 29 checks passed, in the modes `func`
and `shift` at slow, typical and fast, and the project's own checks passed.
The RTL is frozen at commit 56b5e42 and the die at 2146.56 x 1428.84 um
(3.067 mm2), which the locked limits now hold as a goal.

Since then the flow sets every SRAM pin register beside its pins, shares the
tie cells and keeps the through-bus strips clear, which took the densest
centre tile from 83.7% to 67.1% and the worst SRAM output load from 61.4 fF
to 15.7 fF. No layout of this flow is signed off yet. Three release runs of
`make signoff` from a clean clone failed (runs R1, R2 and R5, recorded in
`runs/`); the faults of R1 and R2 were fixed, and the placement padding that
R5 stopped on was taken out again, and the layout of R2,
finished by hand, misses setup by 0.913 ns at slow on the configuration
bundle's pclk to clk crossing (`runs/release_r2.rst`). `make signoff` from a
clean checkout has therefore not given SIGNOFF PASS, and release 1.0 is not
made.

The late kit update is built from the installed kit by `make kit` and held
to exactly its changes by a check. The kit-update ECO (`make eco`,
`flow/kit_eco.tcl`) runs on the frozen routed database; its trials on the
S6 and R1 layouts are recorded in `runs/kit_eco_e0.rst` and
`runs/kit_eco_e1.rst`. Its run on the S6 database (E6,
`runs/kit_eco_e6.rst`) changed 0.36% of the instances and meets setup and
hold under the update, but four SRAM outputs exceed their 64 fF limit, so
the ECO is not signed off either.

Runs are recorded in [runs/index.rst](runs/index.rst). Sign-off figures come
from the command's own extraction, with each mode and corner in a session of
its own; flow figures from the flow's own extraction are marked as such.
The following table gives the targets against the measured results.

| Target | Specification | Frozen database, run S6 (41c5cf8) | Current flow, layout of R2 (8ed4cfb) | Kit-update ECO on S6, run E6 (b207deb) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | timing only: SIGNOFF FAIL (slack) | at the sign-off's corner factors, timing group: SIGNOFF FAIL (electrical); whole run with the rules as given: SIGNOFF PASS, 30 checks passed (configuration of commit 8cbbc07, whose slow and fast corners read the updated rules without the corner factors) |
| Setup at slow | 135 MHz (7.407 ns), 0.22 ns uncertainty, 5% OCV | func +0.405 ns, shift +0.833 ns, TNS 0 | func and shift -0.913 ns, 35 endpoints (configuration bundle to position) | func +0.200 ns, shift +0.294 ns, TNS 0 |
| Hold at fast | met, 0.05 ns uncertainty | +0.015 ns in both modes | +0.023 ns | +0.002 ns in both modes |
| Slew, capacitance, fanout | Liberty limits | pass | pass | fail: 4 SRAM outputs over 64 fF, worst 68.26 fF (`u_capture.u_bank1` `A_DOUT[3]`) |
| SRAM pins at slow | own target: 80% of each limit | output 61.4 fF (96%), input 0.543 ns (91%); 22 pins over 80% | output 15.7 fF (24.5%); one input 0.567 ns (95%), behind the ECO stage's delay cell | output 68.26 fF (107%), input 0.473 ns (79%) |
| Centre-column density | own target: 100 um tile under 70% | 83.7% | 67.1% after placement | S6's placement, 83.7% |
| Static IR drop | 3% per rail | 0.17% VDD, 0.10% VSS | not run | 0.18% VDD (whole run, rules as given) |
| Power | from the sustained workload | 57.45 mW at typical | not run | 58.35 mW at typical (whole run, rules as given) |
| Hold-fix cells | under 8% of cell area | 1.12% | 1.05% | 1.35% |
| Routing | no overflow, no DRC | overflow 0, DRC 0 in 862 rules, LVS passes | router markers 0; DRC not run | router markers 0; DRC 0 in 862 rules, LVS passes |
| Scan | nine chains, shift simulation | 8 x 1,048 and 252 flops, passes | passes at placement (CI) | shift simulation of the ECO netlist passes |
| Kit update | no banned cell; at most 4% of instances changed besides replacements | 7,942 banned instances (dry run D1) | not run | no banned cell; 181 instances changed (0.36%) beside 7,881 replaced in place |
| Update time | within 2,500 cycles | 1,883 cycles at COLUMNS 12 | same RTL | same RTL |
| Coverage and mutants | 90% lines and branches | 100% lines, 99.5% branches; 18 of 20 control mutants | same RTL | same RTL |

The die and core are those of the freeze in every column. Figures of run E6
come from the timing group of the current ECO configuration, whose slow and
fast corners read the updated rules with the sign-off's own factors of 1.12
and 0.88, except where a row names the whole run of the earlier
configuration, which read the updated rules as given at every corner and so
judged the update at nominal capacitance. Those of R2's layout come from the
sign-off's timing group and the project's scripts. Open items stand in
`signoff/pending`.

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
| `make test` | the test command: model tests, unit benches, four-state reset check, update bound, kit-update check on good and bad builds, sign-off function checks (lock, design, bench, mutants, coverage), the flow through placement, the floorplan, density and scan check, the scan shift simulation and the early sign-off run |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages into `build/lbp_tracker/` |
| `make cts`, `make route`, `make finish`, `make gds` | clock tree, routing with the routed repair, the ECO stage, fill and GDS |
| `make views` | hand-off views of the frozen database (LEF, Liberty per mode and corner, SPEF per extraction corner, SDC per mode, netlists) into `build/lbp_tracker/views/`, with the models checked against full timing |
| `make kit` | the late kit update, built from the installed kit into `build/kit/` and checked |
| `make kit-dry-run` | the frozen database timed and checked under the updated kit |
| `make eco`, `make eco-views` | the kit-update ECO on the frozen routed database into `build/lbp_tracker_eco/`, and its views |
| `make signoff` | both databases with GDS and views, the dry run, both whole sign-off runs with `--record`, and the project's own checks of both: scan shift simulation, hold-fix share, SRAM pin limits, floorplan and scan check, change count of the ECO, four-state check, update bound |
| `tests/scan/run.sh [--break] [NETLIST]` | scan shift simulation through the nine chains; `--break` breaks one chain to show the check failing |
| `tests/eco/run.sh DIR` | the ECO change count on scratch copies of the frozen database, seen to fail on moved cells, a banned cell left, a moved macro and a moved pin |
| `make cases` | regenerate `tests/cases/` from the model |
| `tb/run_local.sh` | the testbench alone, every run |

`build/` may be a link to a folder elsewhere. A stage reruns when the content
of its inputs changes, not their dates.
