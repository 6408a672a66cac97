# Nosean-TFE

Nosean-TFE is the multicast-to-TCP fanout engine of a market-data switch. It
appends one normalized feed to a 64 KB message ring striped across sixteen
256 x 128 SRAM banks, and sends the whole feed to up to 256 TCP connections,
each at its own pace, over four 128-bit egress streams. An acknowledge
processor follows each connection's acknowledgments and window, and
reclamation frees every ring page that no connection still holds. It is one
flat ASAP7 block at 1.0 GHz with 20 SRAM macros, instantiated eight times at
the chip top.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the
notes for the chip top are in `doc/integration.rst`.

![Placed layout of run R038: cell outlines in brown, the sixteen ring banks in one row in the northern half and the four state macros in the south strip in grey, with the pin gap between each pair of state macros and the apron in front of each inner macro's pins empty](runs/r038_placed.png)

The picture is the placement of run R038 (commit b2866c7), made by
`scripts/layout_picture.py`.

**The block is not signed off.** RTL freeze: the RTL under `rtl/` as of
commit 62193b1 (its last change, 2026-12-23) is frozen, and the outline with
it (409.32 x 204.66 um, `doc/spec.rst`, Outline). After freeze an RTL change
needs a reason from a report, a review or a failing test; the routed misses
so far come from the clock trees, not from the RTL. The layout has
been built through placement, the clock stage and global routes without
overflow (runs R029 to R040). Run R039 completed the block's first detailed
route; run R040 rebuilt the layout from the floorplan with R039's fixes
(VDD via stacks, buffer nets named apart, strap cuts in the floorplan) and
the clock trees balanced again on global-route parasitics
(`flow/clock_rebalance.tcl`), and routed clean by the router after eight
iterations with no antenna violation. Its extracted timing, before any ECO
and with the flow's constraints, misses by -173.3 ps setup and -126.9 ps
hold at SS (R039: -192.8 and -148.0). A hold ECO on it repaired 2,562 hold
endpoints with 636 buffers on extracted parasitics, but its router was
killed by the machine's memory, so the sign-off layout of R040 is the route
without edits (record R040). The first sign-off run of R039's layout ended
SIGNOFF FAIL; R040's sign-off run is recorded in `runs/` when it lands.

## Targets

The following table gives each target of the specification against its
measured figure, with the commit and run that gave it. Figures from the bench
come from `make test` on the stated commit.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Egress beats per cycle, four backlogged connections | at least 3.9 | 4.00 | bench run workload, 5c2bdec | met on RTL |
| Ingress beats per cycle | at least 0.999 | 1.00 | bench run workload, 5c2bdec | met on RTL |
| Acknowledgments per cycle | at least 0.999 | 1.00 | bench run workload, 5c2bdec | met on RTL |
| Issue to egress beat, farthest bank | at most 6 cycles | 6, every bank | bench run bank_latency, 5c2bdec | met on RTL |
| Review and reset cases | all bench runs pass | 9 of 9 runs pass; review rows G1 to G3 and F2 settled | make test and the RTL sign-off on 9727303 | met on RTL |
| Core clock | 1.0 GHz at SS | with ideal clocks at placement: +5.4 ps (R029), -33.7 ps on one endpoint, the scheduler's probe round trip (R034), -20.0 ps (R038); met after the clock stage with placement estimates (R030, R031); with global-route parasitics and the flow's constraints -89.6 ps setup and -98.4 ps hold with one register tree (R030), -124.0 and -59.9 ps with the trees by region (R031), -184.1 and -91.9 ps (R036), -202.9 and -94.9 ps (R038); routed and extracted, with the flow's constraints: -192.8 ps setup (96.6 ps of it skew between two region trees), -148.0 ps hold at SS (a bank's macro branch 334 ps ahead of its read registers), TNS -54,057 ps, 697 setup and 2,511 hold endpoints failing (R039), before any ECO | runs R029 (7a03ed0), R030 (8a0820c), R031 (136c5c3), R034 (8444356), R036 (fa37bdb), R038 (b2866c7), R039 (74a2a23) | open |
| Register ring and scan shift | 100 MHz | rr_clk and shift not yet timed with a clock tree | run R008 | open |
| Macro clock branch | 60 to 130 ps ahead of the registers at SS and FF | 92.2 to 104.4 ps at SS, 74.5 to 83.8 ps at FF, placement estimates after repair (R038); on the routed layout bank 14's macro clock runs 334 ps ahead of its read registers at SS (R039) | runs R038 (b2866c7), R039 (74a2a23) | met at the clock stage, missed on the routed layout |
| Port registers | within 30 ps of the mean register arrival | 19.5 ps at SS and 20.3 ps at FF with the trees by region, placement estimates (one tree: 67.5 ps, R030) | run R038 (b2866c7) | met at the clock stage, not yet on a routed layout |
| Outline | 2:1 at 52% start utilization | core 409.32 x 204.66 um (83,771.4 um2), 54% at placement (R040) | runs R021, R040 | met, frozen with the RTL |
| Static IR drop | at most 3% per rail | not built | none | open |
| SLVT share | at most 28% of cells | 13.5% placed | run R008 | met at placement |
| Cell count | about 48,000 | 159,283 at synthesis, 16 banks (the connection table 84,923); 144,138 standard cells placed | runs R012, R034 | open |
| Full scan | 17 chains, every flop | 25,747 flops on 17 chains, shift simulation clean | run R029 (7a03ed0) | met at placement |
| Global route | no overflow | 0 overflow, 29.86% of the resources (R031), 30.31% (R033), 30.56% (R036), 30.64% (R038) | runs R031 (136c5c3), R033 (8444356), R036 (fa37bdb), R038 (b2866c7) | met |
| Crossbar path to the farthest bank | route length and slack recorded | not routed | none | open |
| DRC, LVS, hand-off views | clean, delivered | detailed route clean by the router (0 violations after iteration 7, 0 antenna violations); sign-off LVS passes; sign-off DRC sample (173 of 861 windows) finds 4 M6 width marks at the east edge; the grid check finds the VDD grid cut off from its pins (cause found and fixed in the floorplan, not yet rebuilt); views not built | run R039 (74a2a23), sign-off run of 2026-12-24 | open |

The open items with their figures are listed in `signoff/pending`.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts
with the asap7 platform at `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog and `rumur` (for `make model`, outside CI).

## Use

The test command is `make test`. It builds the self-checking testbench with
Verilator and runs every run. A run listed in `signoff/pending` is reported as a
known miss and does not fail the command.

| Command | What it does |
|---|---|
| `make test` | elaboration at 12, 16 and 20 banks, then every bench run on the RTL |
| `make model` | protocol models with rumur |
| `make synth`, `make floorplan`, `make place` | the flow to placement, `NUM_BANKS` 12 to 20 |
| `make cts`, `make grt`, `make route`, `make finish` | clock trees with the macro clock branch, global and detailed routing, and fill and GDS of the routed database without the ECO |
| `make eco` | the scripted ECO stage on the routed database, with its fill and GDS; `ECO_REPAIR` is `setup hold` (default), `hold` or `none` (no edit), `ECO_REPAIR_ARGS` bounds the setup repair |
| `make views` | LEF, Liberty for each corner, netlist, SPEF, SDC and the pin order for the chip top |
| `make signoff` | every stage from a clean checkout to the ECO's GDS and the views, `signoff run`, then `make checks` |
| `make checks` | the project's own checks: scan shift, four-state reset, reserved M7 tracks, crossbar path, SLVT share and cell count |
| `make check-floorplan` | the floorplan and placement targets on a database |
| `make ci-place` | the flow to global placement with `signoff run --early` and the floorplan check |
| `signoff run signoff/nosean_tfe.toml --only lock,design,bench,mutants` | sign-off of the RTL and bench |

The layout picture is drawn by `scripts/layout_picture.py` from a DEF of the
database. The stages after placement save a database each and run again only
when the content of one of their inputs changes.

`build/` holds every result and is rebuilt from the committed files.

CI (`.ci/run`) installs the Debian packages it uses when they are missing
(make, g++, perl, python3, coreutils, sed and time), takes a fresh home folder
when `HOME` is empty, and runs the three steps of the following table. The
times were measured at 4 threads on a shared machine.

| Step | What it runs | Time |
|---|---|---|
| Test command | `make test`: elaboration at 12, 16 and 20 banks, then the 9 bench runs | 5.0 min |
| RTL sign-off | `signoff run --only lock,design,bench,coverage,mutants` (coverage 1.5 min at 2 threads, the rest 23 min at 3 threads) | 25 min |
| Flow | `make ci-place`: synthesis, floorplan and global placement, then `signoff run --early` on the globally placed database, `make check-floorplan` on it and the three floorplan-check selftests | 53 min |

The flow step was run end to end by `make ci-place` on commit 5c2bdec in
53 minutes (the flow 46, `signoff run --early` 6, the floorplan check and its
selftests 1.5), and passed. Since commit b1ed62a the global-placement hook
also repairs slew and load with the scan controls free, which took 5.5
minutes at 8 threads in run R016 and has not been timed at 4 threads. CI
therefore takes about 85 minutes and exceeds the 20-minute aim, mostly in
global placement and the mutants.

The flow step fails on an unconstrained endpoint or a constraint that matches
nothing (`signoff run --early`), and on an illegal macro or an unconnected
supply pin (`check-floorplan`). Coverage is in the RTL sign-off step, at
90% of lines and branches: on commit 9727303 (the RTL of the third timing
round) it reached 100% of lines (1,284) and 99.1% of branches (564 of 569),
as on commit 62193b1.

The mutants check passed on commit 9727303, which adds one bench case to the
RTL of commit 62193b1 (the third timing round). It caught 29 of the 30
mutants drawn over all modules, with 1 more proved equivalent, and 19 of 20
in control logic. On commit 62193b1 it had caught 28 and 19, and on commit
c783b3e 27 and 19. Mutant 19 of c783b3e set the pick mask of connection 171
when connection 169 was picked, and never its own, so connection 171 was
never picked again. The bench missed it because a connection that never
sends has no known start word and so no backlog in the model. The order run
therefore backlogs all sixteen connections of group 10 and requires each to
send every word written after its open, which catches it (connection 171
sends none of its 160 words). Mutant 18 decoded member 0 of group 14
(connection 224) from the choice of group 12, so a pick of connection 224
set its mask only when group 12 had chosen its member 0. A connection alone
in the scheduler requests again two cycles after its pick, so connection 224
was picked a second time before its send state write landed and sent the
same words again. The order run now also backlogs member 0 of every group
alone in turn and requires each word to be sent once, which catches it
(connection 224 starts a second segment at word 0 on another lane). The new
case adds 9,600 cycles to the order run, about 3% of the simulated time of
all runs. In that sign-off run the nine runs took 43 s together on a shared
machine, over the 40 s that the sign-off asks of them, and they have not
been timed on an idle one. The other two survivors, 20 and 102, change no port
that the interface specifies, by the following reasoning.

| Mutant | Change | Why no port shows it |
|---|---|---|
| 20 | the P2 term left out of the scheduler's mask release | One connection is in P2 and P5 together only when its open is taken three cycles after a pick of it. Every open starts with a close, taken with the command, whose table write lands at the end of the sixth cycle after it, so the last pick of the connection comes at most seven cycles after the close. The open is taken at the earliest eleven cycles after the close (a wait of seven cycles, the lane probe, its registered answer and the command handshake), and a pick in the seventh cycle after the close holds P1 against the probe and delays the open by one more. The open therefore follows the last pick by at least five cycles. Were the two to meet, the connection would still read closed until the open's table write, a cycle after its S write, so no pick could read S early. |
| 102 | the acknowledge processor's probe gate held at 1, so it takes the lane answer to a query made in the last cycle of the wait | The close that starts an open is taken in cycle C and writes the table in K4, in cycle C+6. A pick in P0 to P4 in that cycle reads or tracks the write and loads no lane slot, and every later pick reads the connection closed. A pick that loads a slot does so by cycle C+6, so the slot shows on the lane query from cycle C+7 on, and from then the lanes only drain the connection. The query of cycle C+7, the one the mutant adds, is therefore clear only when no lane holds the connection then or later. The mutant's only port effect is an open taken one cycle earlier, and so possibly at an earlier message start. The interface gives no cycle for that, only the two conditions of the open, and both still hold. |

Nosean-TFE is one flat level, so flat timing across a hierarchy does not
apply to it.

## Status

What is closed and what is open is given by the table above and by
`signoff/pending`. Every bench run passes on the RTL, and the RTL sign-off
(design, bench, coverage and mutants) passes on commit 9727303. The lock
comparison found no locked limits beside that checkout and did not run
there.

The overflow over the bank row in runs R019 to R022 came from the scan
stitch, whose sort keys were reversed, so that chains jumped across the row
at nearly every link (about 4,500 crossings with 18,414 repeaters). With the
chains ordered by row (run R023), 1,766 nets cross the row, placement meets
setup with ideal clocks, and the global route has no overflow.

Open, in order:

- Detailed routing completed clean in run R039 (0 violations after
  iteration 7) once the M5 and M6 supply straps were cut clear of the
  macros' pin edges and the M5 ports. R039 took the cut at the route stage
  on R038's global route; a flow from the floorplan takes it after the grid
  is built. The route uses up to 48.9 GB at 12 threads on a 47 GB machine
  with 16 GB of swap, so nothing runs beside it.
- Clock trees: at global route the region trees' group means spread over
  570 to 650 ps (553 to 576 ps at the clock stage), and the worst path
  loses 94 ps to skew inside one lane (R038). The middle tree's leaf
  buffers see up to 385 ps of slew against the flow's 320 ps limit, where
  one level-4 net crosses the west banks. These set the global-route
  figure more than the logic does.
- Timing: setup at placement missed on the scheduler's probe round trip
  through the lanes' query compare (-33.7 ps, run R034; -36.2 ps, R036),
  which calls for a registered query connection in each lane; in R038 the
  worst placed endpoint is a lane register (-20.0 ps) and the probe round
  trip is not among the worst. The trees meet setup and
  hold with placement estimates, but with global-route parasitics the
  registers' clocks spread: -89.6 ps setup and -98.4 ps hold with one
  register tree (R030), -124.0 and -59.9 ps with the trees by region
  (R031), whose worst path launches 113 ps after its capture register and
  gets no reconvergence credit between trees. The routed, extracted figures
  decide, with the last misses for the ECO stage.
- GDS, the hand-off views, the full sign-off run and the project's
  routed-layout checks (reserved M7 tracks, crossbar path).
- RTL freeze and the frozen outline follow the query change and a routed
  layout that meets timing.
- The cell count is about 3 times the specification's estimate, mostly in
  the connection table and the clock stage's hold buffers.

The runs are recorded in `runs/`.
