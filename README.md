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
the flow through placement are in place; clock tree, routing, GDS and the whole
sign-off run are not done yet. The table below gives the targets against the
measured results, each with the run that made it.

TARGETS_TABLE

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
