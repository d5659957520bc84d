# lbp_tracker

`lbp_tracker` is a local binary pattern target tracker for a 1,000 fps
industrial vision processor, implemented in IHP SG13G2 at 135 MHz. It takes a
sensor stream of four 8-bit pixels per clock, follows one 32 x 32 object
window by matching subregion histograms of uniform LBP codes, and returns the
window's new position and SAD once per frame on a valid/ready port. A 177-bit
write stream of the neighbouring blocks crosses it in exactly two cycles. The
block holds about 32,000 logic cells and ten SRAMs, with an APB register file
on its own 50 MHz clock.

![Floorplan of the frozen database of run R15: SRAMs named, cells coloured by unit, through-bus band](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is in [doc/design_review.rst](doc/design_review.rst). The
chip integration notes are in [doc/integration.rst](doc/integration.rst),
and the kit-update ECO is described in [doc/eco.rst](doc/eco.rst).

## Status

Run S6 (flow commit 41c5cf8) gave SIGNOFF PASS on a database built
stage by stage. The current flow's release run is R15. It started as
`make signoff` from a clean clone of commit 4d1bb01 and stopped in the
kit-update ECO on a dont_touch mark that the frozen ECO stage had left
(ODB-0368); a whole sign-off of that frozen database run beside it failed
the grid check on the same marks. After the fixes (commits 32e47f0,
bbebf49 and 0f0e8bc) `make signoff` ran again in the same build folder
at 0f0e8bc: from the frozen ECO stage on, every stage, both sign-off runs
with `--record` and the project's own checks ran again, and the stages
before it, whose scripts did not change, stood from the first start. It
is therefore not a run from a clean clone in one command. Its outcome:

- Frozen database: SIGNOFF PASS in its whole sign-off run with `--record` (28 checks passed, setup +0.007 ns at slow, hold +0.024 ns at fast).
- Kit-update ECO database: SIGNOFF FAIL on the slack group alone: setup at slow on three sequencer counter endpoints, hold at fast on port paths from `pix_data`, and removal in `shift` on the core reset synchronizer; the `[frozen]` table, layout, power and function checks pass.
- Own checks: scan shift simulation of both netlists, hold-fix share (1.22% frozen, 1.17% ECO), floorplan and scan check with the centre density (68.4%), four-state check, update bound and the ECO's change count (170 instances, 0.40%) pass; the SRAM pin check fails on the frozen database, with `u_capture.u_bank0` `A_MEN` at 0.478 ns of 0.595 (80.3%) against the project's 80%, and passes on the ECO's (worst input 77.8%, worst output 27.2%).

`signoff run --release` on the frozen configuration, run by hand on the
same build, gave SIGNOFF PASS (29 checks passed, `lock` not applicable in
the clone); it was not run on the ECO configuration, whose whole run
fails. Release 1.0 is therefore not made. The runs that led here, R6 to R15,
are recorded in `runs/release_r6.rst` and `runs/release_r10.rst`.

The RTL is frozen at commit 56b5e42 and the die at 2146.56 x 1428.84 um
(3.067 mm2), which the locked limits hold as a goal. The flow sets every
SRAM pin register beside its pins, shares the tie cells and keeps the
through-bus strips clear, which took the densest centre tile from 83.7%
to 68.4%. The routed repair extracts and repairs in up to three rounds,
and a frozen ECO stage then removes idle buffer chains, resizes the last
misses on the extraction with their neighbours free to shift, checks the
routed result in up to two more rounds, and puts delay cells on hold
endpoints, with a wider margin on paths from input ports. The late kit
update is built from the installed kit by `make kit` and held to exactly
its changes by a check; the kit-update ECO (`flow/kit_eco.tcl`) runs on
the frozen routed database.

Open items, each with its cause in the records:

- The kit-update ECO misses timing at sign-off (see the table). Its
  misses sit on the sequencer's frame counters and status bundle, whose
  cone runs across the die: weak gates drive 60 to 155 fF there, and
  Liberty allows a slew of 2.5 ns, so no repair acts on them before
  routing. On a frozen layout 923 pins exceed a 1.0 ns slew at slow. A
  design-wide transition limit in the repair constraints is the next
  change to try; it changes placement, so it needs a full run.
- Port hold in the ECO: the port budgets reference the register nearest
  the mean clock arrival over the loaded corners, and the sign-off loads
  one corner a session, so port paths read up to 64 ps worse there. The
  frozen ECO stage keeps a 0.1 ns margin on them; the kit-update ECO does
  not yet.
- SRAM input slews: the frozen ECO stage buffers an SRAM input only above
  85% of its limit in the flow's extraction, and one or two inputs end
  between 80% and 85% at sign-off's capacitance, which the project's own
  check fails.
- The routed repair's rounds do not converge (58, 20 and 11 endpoints
  short), because rerouting the changed nets gives other delays than
  repair estimated; the frozen ECO stage closes the rest, with little
  margin (+0.007 ns at slow).
- The resizer crashed in rebuffering and pin swapping on routed
  databases in several sessions (`GlobalRouter::getPinGridPositions`,
  `addDirtyNet`, RSZ-0074), so the ECO stages resize and swap pins only
  after their first round, and the kit dry run's estimate does the same.

Runs are recorded in [runs/index.rst](runs/index.rst). Sign-off figures come
from the command's own extraction, with each mode and corner in a session of
its own; flow figures from the flow's own extraction are marked as such.
The following table gives the targets against the measured results.

| Target | Specification | Frozen database, run S6 (41c5cf8) | Frozen database, run R15 (0f0e8bc) | Kit-update ECO, run R15 (0f0e8bc) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 28 checks passed | SIGNOFF FAIL (slack), 28 checks passed |
| Setup at slow | 135 MHz (7.407 ns), 0.22 ns uncertainty, 5% OCV | func +0.405 ns, shift +0.833 ns, TNS 0 | func +0.007 ns, shift +0.495 ns, TNS 0 | func -0.091 ns, 3 endpoints on the sequencer's counters, TNS -0.194 ns; shift passes |
| Hold at fast | met, 0.05 ns uncertainty | +0.015 ns in both modes | +0.024 ns in both modes | -0.041 ns in both modes, 94 endpoints from `pix_data` ports (TNS -1.992 ns); removal in shift -0.031 ns on the core reset synchronizer |
| Slew, capacitance, fanout | Liberty limits | pass | pass (electrical group) | pass (electrical group) |
| SRAM pins at slow | own target: 80% of each limit | output 61.4 fF (96%), input 0.543 ns (91%); 22 pins over 80% | output 16.16 fF (25.3%); input 0.478 ns (80.3%) on `u_capture.u_bank0` `A_MEN`, no pin buffer: own check fails | output 17.42 fF (27.2%), input 0.463 ns (77.8%): own check passes |
| Centre-column density | own target: 100 um tile under 70% | 83.7% | 68.4% after placement | not judged after the ECO |
| Static IR drop | 3% per rail | 0.17% VDD, 0.10% VSS | pass (ir group) | pass (ir group) |
| Hold-fix cells | under 8% of cell area | 1.12% | 1.22% | 1.17% |
| Routing | no overflow, no DRC | overflow 0, DRC 0 in 862 rules, LVS passes | router markers 0; DRC and LVS pass | router markers 0; DRC and LVS pass |
| Scan | nine chains, shift simulation | 8 x 1,048 and 252 flops, passes | shift simulation of the routed netlist passes, 8 x 1,048 and 252 flops | shift simulation of the ECO netlist passes |
| Kit update | no banned cell; at most 4% of instances changed besides replacements | 7,942 banned instances (dry run D1) | 8,048 banned instances (3,896 `inv_1`, 3,487 `buf_1`, 665 `dlygate4sd3_1`) | no banned cell; 170 instances changed (0.40%) beside 7,971 replaced |
| Update time | within 2,500 cycles | 1,883 cycles at COLUMNS 12 | same RTL | same RTL |
| Coverage and mutants | 90% lines and branches | 100% lines, 99.5% branches; 18 of 20 control mutants | same RTL; sign-off coverage and mutants groups pass | same RTL |

Figures of R15 come from its whole sign-off runs with `--record` in
`make signoff` and from the project's own checks in the same command
(`runs/release_r10.rst`). The die and core are those of the freeze in
every column. `signoff/pending` is empty: the open items above are
misses, listed here and in the records, not pending rows.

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
