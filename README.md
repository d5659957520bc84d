# lbp_tracker

`lbp_tracker` is a local binary pattern target tracker for a 1,000 fps
industrial vision processor, implemented in IHP SG13G2 at 135 MHz. It takes a
sensor stream of four 8-bit pixels per clock, follows one 32 x 32 object
window by matching subregion histograms of uniform LBP codes, and returns the
window's new position and SAD once per frame on a valid/ready port. A 177-bit
write stream of the neighbouring blocks crosses it in exactly two cycles. The
block holds about 32,000 logic cells and ten SRAMs, with an APB register file
on its own 50 MHz clock.

![Placed layout](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is not signed off. The RTL, the reference model, the testbench and
the flow through placement are in place and run in CI. A first routed
database and GDS (run S1, of an RTL one change older than the current one)
went through a whole sign-off run: 24 checks passed, DRC and LVS among them,
and structure, antenna, electrical, slack, rtl and record failed; the misses stand in `signoff/pending` and are
described in [runs/signoff_first.rst](runs/signoff_first.rst). Scan chains
are not stitched yet, and the kit-update ECO has not started. The table below
gives the targets against the measured results, each with the run that made
it.

Runs are recorded in [runs/index.rst](runs/index.rst). P3 is the placement
run of commit 1ad69f8, repeated with the same figures by the CI script (run
C2) on a clean clone of commit 01e48d0. C1 is the CI script on commit
5b51905. B1 is the testbench of
commit 1ad69f8 as `tb/run_local.sh` and `make test` run it. Placement figures use clocks without a
tree and parasitics estimated from placement, so they are not sign-off
figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow | 135 MHz (7.407 ns), 0.22 ns uncertainty, 5% OCV | WNS +0.181 ns, TNS 0 after placement (P3); sign-off on the routed database -0.495 ns, TNS -5.61 ns on 20 endpoints (S1) | P3, S1 |
| Hold at fast | met, 0.05 ns uncertainty | sign-off -0.002 ns at one SRAM address pin (S1); -0.241 ns before the clock tree (P3) | S1, P3 |
| APB clock | 50 MHz, asynchronous | timed with clk in P3; crossings bounded to 7.407 ns | P3 |
| Modes | `func`, and `shift` at 25 MHz | both constrained; shift misses the presetn to pready path by 0.791 ns (S1) | C2, S1 |
| Port budgets | pixel 2.6 ns, through bus 3.3 in and out, result 3.0, APB 8 | in the SDC through `at_mean_arrival`; slack not yet judged at sign-off | C2 |
| Outline | 3:2, 52% starting utilization | core 2135.52 x 1421.28 um (1.503), 52.00%; die 2145.12 x 1428.84 um | P3 |
| Edges | through bus west to east, same order and heights; pixel and APB north; result south | floorplan check passes | C2 |
| Layers | Metal1 to TopMetal1 | floorplan check passes | C2 |
| Static IR drop | 3% per rail | 0.11% VDD, 0.10% VSS at sign-off, fed over the 21 TopMetal1 pin shapes of each rail, not yet at the chip's TopMetal2 crossings | S1 |
| Hold-fix cells | under 8% of cell area | 0.62% of cell area after routing (122 delay cells at the tree, 236 more at global route) | S1 |
| Update time | within 2,500 cycles | 1,883 cycles at COLUMNS 12; 1,918 at 8 and 1,937 at 24 | B1 |
| Size | about 32,000 cells | 32,496 logic cells at COLUMNS 12 (32,275 at the width choice) | P3, `runs/synth_width.rst` |
| Layout decks | DRC and LVS with no waiver | both pass on the routed database (DRC in 2,532 s, density rules not checked) | S1 |
| Kit update ECO | every target under the new kit, 4% of instances | not started | none |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model in Python and the generator of `tests/cases/` |
| `tests/` | model tests, unit testbenches, case files |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's repair variant |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | helpers: content stamps, unit table, floorplan check, test suite |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and records of the runs that decided something |
| `doc/` | specification, interface, design review |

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
| `make test` | the test command: model tests, unit benches, sign-off function checks (lock, design, bench, mutants), the flow through placement, the floorplan check and the early sign-off run |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages into `build/lbp_tracker/` |
| `make cases` | regenerate `tests/cases/` from the model |
| `tb/run_local.sh` | the testbench alone, every run |

`build/` may be a link to a folder elsewhere. A stage reruns when the content
of its inputs changes, not their dates.
