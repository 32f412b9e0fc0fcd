<!-- ======================================================================= -->
<!-- README.md                                                               -->
<!-- Suining-NXU block overview and status                                   -->
<!-- ======================================================================= -->

# Suining-NXU

Suining-NXU is the hypercube net-exchange unit of an emulator compute chip,
in ASAP7 at 1.0 GHz. In every cycle of a schedule it gathers 16 bits from each
of four value banks, sends the 64-bit word on the cube link of the active
dimension, and scatters the 64-bit word received on that link back into the
banks. The top level `nxu_top` holds the step sequencer, the address lists,
the dimension switch and an AHB-Lite slave on the 400 MHz fabric clock. The
value bank `nxu_bank` is a hardened partition placed four times. The design
has 32 SRAM macros (16 value, 8 list and 8 address-list macros).

![Routed top level](doc/img/top_placed.png)

The picture shows the routed top of run MS1 with the routed bank drawn into
each of its four places along the south edge: value macros (orange), list
macros (brown), gather crossbar (green), scatter crossbar (purple), cluster
port (yellow), configuration port (pink) and clock gates (red). The top's
strip along the north edge holds the eight address lists (orange), flip-flops
(blue) and clock gates (red). It is made by `make picture` from the final
databases of both levels.

## Status

Both levels are **signed off** on the base revision: `signoff run` gives
SIGNOFF PASS for the partition (run W8, 28 checks) and for the top (run W10,
layout T10). RTL is frozen at commit a8a1b85 (the specification, section 11).
The own checks pass on both final layouts (run O2), flat timing across the
levels included.

Both levels were rebuilt from a clean clone with `make signoff`. The bank's
stages ran the scripts of f72adb5 and gave a netlist and DEF identical to
layout R4. The top's stages through the finish ran the scripts of cc493eb,
then the repair, finish and clock slew stages ran again with those of
5c430e8, which moved two flops to a slower Vt for a 2.6 ps hold miss found by
the first top run (W9). The later commits change only documents and the
pending list. The sign-off runs and own checks were started by hand in that
clone, so that they could run side by side, rather than by the one `make
signoff` command, and no single `make signoff` has yet run from a checkout of
the last commit.

The table gives the targets against the measured results. Each figure names
the run that made it; the runs are listed in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, tx and rx | 64 bits per cycle each | 64.00 and 64.00 | W10, `+test=workload` |
| Testbench runs on RTL and both netlists, top | all pass | 4 of 4 runs, gate level from random and all-ones starts | W10 |
| Mutants, top: all and control | 85% and 70% | 90% and 95% | W10 |
| Mutants, bank: all and control | 85% and 70% | 100% and 90% | W8 |
| Coverage, top: lines and branches | 90% | 100% and 98.8% | W10 |
| Access time of every `xclk` access | 7 cycles | at most 6 in every bench run | O2 |
| Formal: bank holds under `frz`, freeze flags | proved | both proved | F1 |
| Cells placed, all levels | about 96,000 | 99,617 (13,205 top, 4 x 21,603 bank) | W8, W10 |
| Partition utilization at start | 48% | 48.0% | O1 |
| Die outline | about 2:1 | 362.8 x 185.0 um (1.96) | W10 |
| Setup and hold, bank, SS and FF | 0 ps | +11.8 ps and +1.2 ps | W8 |
| Setup and hold, top, SS and FF, both modes | 0 ps | +12.2 ps and +2.1 ps | W10 |
| Flat setup and hold across the levels, func | 0 ps | +2.8 ps at SS and +0.6 ps at FF | O2 |
| Freeze path slack into the banks, flat at SS | 40 ps kept for the ECO | +77.2 ps | O2 |
| Port skew at SS, top | 50 ps | 46.6 ps | W10 |
| Clock slew at TT, own check | 60 ps | bank 58.9 ps, top 53.3 ps | R4, T10 |
| Router markers | 0 | bank 0, top 0 | W8, W10 |
| DRC and LVS | clean | both clean | W8, W10 |
| Static IR drop, bank and top share | 1.5% each | bank 0.69%, top 1.12% (VDD) and 1.13% (VSS) | W8, W10 |
| Power on the workload | upper estimate 230 mW | bank 42.3 mW, top with banks 197.5 mW | W8, W10 |
| SLVT share | 25% per level | bank 1.15%, top 2.84% | O2 |
| Busiest cut of the top's strip | counted | 809 nets at x = 178 um | T10 |
| Scan chains, routed netlists | flushed, at most 400 flops | 4 and 24 chains pass, longest 191 and 286 | O2 |
| Four-state run after reset | no unknown control output | none unknown, RTL and routed netlists | O2 |
| Whole sign-off run | SIGNOFF PASS | both SIGNOFF PASS | W8, W10 |

Figures that depend on the macros rest on their typical-only views and are
estimates.

## Build and test

The flow needs the tools of the machine image: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, SBY with Yices and Z3,
KLayout with its Python module, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Sign-off is the
installed `signoff` command, configured in `signoff/`.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the partition's flow through placement, `signoff run --early` at both
levels and the floorplan and scan target checks. Other targets are listed
below.

| Target | What it builds or checks |
|---|---|
| `make bank-final`, `make top-final` | A level from synthesis to GDS, with its clock slew check |
| `make bank-views` | The bank's abstract and timing views, one corner a session |
| `make signoff` | Both levels from a clean checkout, `signoff run` on each, and the own checks |
| `make checks CHECK_STAGE=final` | The project's own target checks in `scripts/` |
| `make worst-paths`, `make freeze-path` | Excerpts of each level's worst paths, and of the flat freeze path against its budget |
| `make picture`, `make bank-picture` | The layout pictures in `doc/img`, from the final databases |
| `make formal`, `make model` | SBY proofs, and the Murphi models (outside CI; needs `rumur`) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `top/`, `bank/`, shared wrappers in `lib/`, macro models in `models/` |
| `tb/` | Reference model and self-checking top-level testbench |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings per level |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `designs/` | Design descriptions for sign-off |
| `formal/`, `model/` | SBY proofs and Murphi protocol models |
| `scripts/`, `tests/` | Own target checks and their fault demonstrations |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records and sign-off figures |

## Open items

* The ECO revision and the hand-off views of both revisions.
* A `make signoff` run from a checkout of the last commit, in one command.
* The access-time check runs the bench through `signoff run --only bench`
  with a probe bound into the register block, because the bench itself may
  not reach inside the design. It is not part of CI.
