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

![Routed layout of run R046 after its ECO stage: cell outlines in brown, the sixteen ring banks in one row in the northern half and the four state macros in the south strip](runs/r046_eco.png)

The picture is the ECO stage of run R046 (the current RTL; flow of commit
975e7cb), the database that its sign-off run judges, made by
`scripts/layout_picture.py` from its DEF.

**The block is not signed off.** RTL freeze: the RTL under `rtl/` was
frozen at commit 62193b1 (2026-12-23), and the outline with it (409.32 x
204.66 um, `doc/spec.rst`, Outline). After freeze an RTL change needs a
reason from a report, a review or a failing test. Commit 296336e declared
the flop arrays packed, for a reason from the RTL check on R041, and
changed no behaviour. Eight faults found by working cases through the RTL
after its first layouts are mended since, each with a bench case that fails
without the mend and a patch under `tests/cases` that puts the fault back
(design review rows H1 to H8): a restart cut for a freed page lost its
rewind, a core reset could change the register answer while the ring node
sampled it, answers passing the node lost a hop, writes to read-only
registers were answered BAD_ADDRESS, segment sizes above 91 words acted as
91, a waiting reopen read closed in `CONN_STATUS`, window updates at una
counted as duplicate acknowledgments, and window updates at or above the
ring still did, since the windows were compared after the clamp to the
ring (commit 59243ba). Commit 3c6cd7d keeps the same behaviour with each
connection's acknowledge state in its macro word and one flop bit, where
59243ba used 16 flop bits, and brings the start utilization of the frozen
outline from 55.43% back to 52.40%. Commits 1c5b2f9 and ff41df4 change
simulation checks alone (design review row H9): the acknowledge
processor's range checks judge only the states that it keeps, and every
unit's checks start once its reset has acted, so that a first open after
power-up with the state macros at all ones runs on (bench run powerup,
started at all ones). Synthesis builds none of this, so the layout of
R046, built from the RTL of 3c6cd7d, is the layout of the current RTL.
Run R044 (record
`runs/r044_rebuild_mended_rtl.rst`) laid the mended RTL out once from
synthesis, with the new grid and the repairs at global route on the
parasitics of a resistance-aware route (commit 852af1e).

Run R046 (record `runs/r046_rebuild_packed_ack_state.rst`) lays out the
current RTL (3c6cd7d) from synthesis, with resistance-aware global routes
in every stage and a second strap pair in each bank-row channel (commit
3c3ff55). Its ECO stage (flow of 975e7cb: repairs on the extraction, the
grid fixes, every net routed again, clean by the router after iteration
10) is the layout of the current RTL. Its full sign-off run (on a7b1d35,
`signoff run --record`) passes lock, design, bench, coverage, mutants,
gate simulation, size, equivalence, the RTL check on the layout,
structure, crossings, placement, macros, grid, power, the static drop
(1.15% on VDD and 1.04% on VSS, against the block's 2%), DRC in its
sampled windows, LVS, corners, parasitics, routing, sdc, constrained,
exceptions and goals (22 checks). It misses setup at SS (-38.4 ps, 12 endpoints, a scheduler
path), hold at every corner (-49.0 ps at SS, -37.8 ps at TT, -39.8 ps
at FF), port skew (74.5 ps at SS, 62.4 ps at TT, 56.4 ps at FF) and
slew (69 pins at SS). The hold and port-skew misses sit behind the
ingress beat gate, whose clock pin the ECO's clock-pin slew repair gave a
BUFx12 after its hold repair had run on an estimated wire. Its verdict
is SIGNOFF FAIL, because the pending list then still held R044's DRC, LVS
and drop rows, under which nothing failed, and listed port skew at SS
only; the list now has R046's figures. A run of drc, lvs, ir and clocks
on the same layout with the new list (commit 64ebb5f) passed lvs and left
clocks OPEN (13 of 16 items, each miss listed), and ended with its session
before drc and ir had finished; R046's build folder was lost with that
session, so the verdict under the new list stands unmeasured (see the R046
record). `make checks` on it passes the
scan shift (17 chains, 26,121 flops), the reset X check, the reserved M7
tracks, the crossbar path (187 ps of setup slack at SS on the views'
SPEF), the SLVT share (16.6%) and the views' SDC, and misses the cell
count (170,741, 3.56 times the estimate). The views of both modes and
corners are built by `make views` on it.

R046's build folder did not survive into the next session, so its
databases are gone. Run R047 (record
`runs/r047_rebuild_edge_links_at_floorplan.rst`) lays the same RTL out
again from synthesis with the flow of 5f3917b, which adds the grid's edge
links at the floorplan. Synthesis gives the same block (43,418.37 um2);
at global route the clock groups stand within 402.1 to 431.3 ps, the
macro offsets within 104.2 to 127.2 ps at SS and the port leaves within
23.2 ps, and after the repair session and its complete route setup reads
-14.1 ps, hold +8.2 ps and TNS -298.1 ps with no overflow (R046: -8.7,
+6.4 and -19.4 ps). Its detailed route started at the end of that
session and was stopped with it; R047 has no routed database, ECO or
sign-off run yet. Commit 847ad54 changes the ECO's clock-pin slew repair
to clone a strong driver for the pins over instead of adding a level
before them, and keeps the clock-delay step off the port registers; it
was exercised on R047's clock-stage database only (record R047, commit
message), not on a routed layout.

R044 is routed, and its full sign-off run (record R044, on the ECO stage
with no edit, commit ab49f64) passes the RTL check on the layout,
equivalence, structure, crossings, gate simulation, grid, placement, macros,
power, parasitics and corners. It misses setup at SS (-73.7 ps, 214
endpoints, with 103 ps of clock skew in the worst path), hold at every
corner (-77.2 ps at SS, -57.7 ps at FF, scan inputs of lane collection
registers), slew (347 pins at SS), DRC (six metal and via rules, 44,731
V1 enclosure markers among them, in the sampled windows) and LVS (26 M2
shapes of the database missing from the GDS). Run alone afterwards, its
clocks check misses port skew at SS (69.4 ps), ir reads 2.33% on VDD and
2.03% on VSS at the middle clock root buffer, and the routing check fails
20 of its 25 rule items. No ECO repair has been run on it. The DRC, LVS
and routing misses come from the ECO session, which wrote a database whose
wires extraction had stripped of the router's patches (record R044); with
the extraction in a session of its own (commit 0dae5b7), a copy of R044's
ECO stage passed every drc and lvs item, and the routing check was not run
on it.

Run R042 is the ECO stage on R040's route with the grid of commit
f41e6b7 built again over it (two neighbouring M6 pairs in four over the
bank row), the barred cells set in the repairs, repeaters along long nets,
a new global route and a second round of repairs on its parasitics, and
every net routed again (clean after router iteration 8). Its sign-off run
(record R042) ended SIGNOFF OPEN, every miss on the pending list, with 22
checks passing. It gives setup -68.2 ps at SS (162 endpoints) and
hold -8.6 ps at FF (6 endpoints), met at TT; static drop 3.18% on VDD
and 3.01% on VSS against the block's 2% share, both at a state macro in the south strip;
251 pins over the slew limit at SS and none over the capacitance limit.
DRC, LVS, grid, equivalence, structure, gate simulation, power, macros,
parasitics, crossings, coverage and mutants pass. Each miss stands in
`signoff/pending` with its figure.

## Targets

The following table gives each target of the specification against its
measured figure, with the commit and run that gave it. Figures from the bench
come from `make test` on the stated commit.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Egress beats per cycle, four backlogged connections | at least 3.9 | 4.00 | bench run workload in the RTL sign-off on 2c51e28 | met on RTL |
| Ingress beats per cycle | at least 0.999 | 1.00 | bench run workload in the RTL sign-off on 2c51e28 | met on RTL |
| Acknowledgments per cycle | at least 0.999 | 1.00 | bench run workload in the RTL sign-off on 2c51e28 | met on RTL |
| Issue to egress beat, farthest bank | at most 6 cycles | 6, every bank | bench run bank_latency in the RTL sign-off on 2c51e28 | met on RTL |
| Review and reset cases | all bench runs pass | 10 of 10 runs pass, with the cases of review rows H1 to H9, each seen to fail with its patch, run powerup started at all ones; rows G1 to G3 and F2 settled; coverage 100% of lines (1,384) and 99.8% of branches (621 of 622), mutants 29 of 30 and 18 of 20 in control (survivors 12, 93 and 105, as on 3c6cd7d) | `signoff run --only lock,design,bench,coverage,mutants` on ff41df4 | met on RTL |
| Core clock | 1.0 GHz at SS | R046 after its ECO stage with repairs: setup -38.4 ps at SS in func (12 of 54,921 endpoints, 0.10 ns in all; u_sched/p1_valid to u_sched/probe_clear), met at TT and FF; hold -49.0 ps at SS, -37.8 ps at TT and -39.8 ps at FF (143 to 204 endpoints, the worst behind the ingress beat gate); before the ECO: -69.4 ps setup, -0.1 ps hold (extracted, no edit); sign-off of R044: -73.7 ps setup, -77.2 ps hold at SS; sign-off of R042: -68.2 ps setup at SS, -8.6 ps hold at FF | sign-off run of R046 (a7b1d35); R046 ECO stage logs; sign-off runs of R044 (ab49f64) and R042 | open |
| Register ring and scan shift | 100 MHz | R046: shift-mode setup and removal pass at every corner; shift-mode hold misses with the core's (-49.0 ps at SS, the same scan-input paths); the scan shift simulation of R046's ECO-stage netlist passes (17 chains, 26,121 flops, 1,879 shift cycles, 0 mismatches) | sign-off run of R046 (a7b1d35), make checks on it | open (hold) |
| Macro clock branch | 60 to 130 ps ahead of the registers at SS and FF | R046: 104.3 to 126.9 ps at SS and 73.8 to 90.2 ps at FF after the balance at global route; R045: 111.8 to 122.6 ps at SS and 81.6 to 90.4 ps at FF on resistance-aware global routes after the balance; R044: 117.3 to 129.7 ps at SS and 94.3 to 102.4 ps at FF on global-route parasitics after the clock balance, every leaf inside the window at the clock stage too; R040: 99.4 to 132.1 ps at SS (three leaves up to 2.1 ps past 130); on R039's routed layout bank 14's macro clock ran 334 ps ahead | runs R046, R045, R044 and R040 (global-route stage logs), R039 | met at global route (R046, R045, R044), not measured on a routed layout |
| Port registers | within 30 ps of the mean register arrival (sign-off bar 50 ps, 5% of the period) | R046 after its ECO stage: 74.5 ps at SS, 62.4 ps at TT and 56.4 ps at FF (128, 128 and 118 of 1,114 over; the ingress beat registers, late, behind the ECO's clock-pin slew buffer); before the ECO, within 20.0 ps at the clock stage and 19.8 ps at global route; sign-off of R044: 69.4 ps at SS; sign-off of R042: 59.5 ps at SS | sign-off run of R046 (a7b1d35); R046 stage logs; sign-off runs of R044 and R042 | open |
| Outline | 2:1 at 52% start utilization | core 409.32 x 204.66 um (83,771.4 um2), frozen with the RTL; 52.40% at the start and 56% at placement for the RTL of 3c6cd7d (R046, the floorplan check's bar is 52% within 0.5); 55.43% for the RTL of 59243ba, whose advertised-window store took 16 flop bits a connection (R045), 51.92% for the mended RTL (R044); the flow holds the frozen outline since commit fa3fadc | `make check-floorplan` on R046's placed database (3c6cd7d); runs R045, R044 | met at placement (R046) |
| Static IR drop | at most 2% per rail (12.6 mV), the block's share of the 3% rail budget, the chip top taking 1% | R046: VDD 1.15% (7.22 mV) and VSS 1.04% (6.56 mV), with the channel straps of 3c3ff55 and 13 edge links of 975e7cb; R044: VDD 2.33% and VSS 2.03%; R042: VDD 3.18% and VSS 3.01% | sign-off run of R046 (a7b1d35); sign-off runs of R044 and R042 | met (R046) |
| SLVT share | at most 28% of cells | 16.6% of 170,741 cells in R046's ECO stage (R044: 17.7% of 171,804) | make checks on R046's ECO stage (a7b1d35); R044 | met |
| Cell count | about 48,000 | 170,741 cells in R046's ECO stage, 3.56 times (158,839 at synthesis for the current RTL; R042: 171,809; the connection table 84,923 at synthesis in R012) | make checks on R046's ECO stage (a7b1d35); R046 synthesis (3c6cd7d); R042, R012 | open |
| Full scan | 17 chains, every flop | 26,121 flops on 17 chains in R046's ECO stage, shift simulation clean (0 mismatches); 26,121 of 26,121 scan flops on 17 chains at global placement, traced in CI | make checks on R046's ECO stage (a7b1d35); make ci-place on 975e7cb | met |
| Global route | no overflow | 0 overflow, 31.69% of the resources after the repairs (R046, 169,946 nets); 36.32% (R045, 195,555 nets); 30.74% of the resources on the resistance-aware route after the repairs (R044); 31.09% with the new grid over R040's placement (R042); 30.78% with the old grid (R040) | runs R046 (3c6cd7d), R045 (c62d9e4), R044 (852af1e), R042 (8babf16), R040 | met |
| Crossbar path to the farthest bank | route length and slack recorded | R046 on the SPEF of make views of its ECO stage: bank 15 to lane 0's collection, 330.5 um apart, 48,500.0 um of route over 1,218 nets, none unrouted, setup slack 187 ps at SS; R044: bank 0 to lane 3, 50,061.5 um over 976 nets, 228 ps | make checks on R046's ECO stage (a7b1d35); R044 (ab49f64) | recorded; open until read on a signed-off layout |
| DRC, LVS, hand-off views | clean, delivered | R046 after its ECO stage: sign-off DRC passes in the 173 of 861 windows that the deck ran on, LVS passes (the macros as their LEF pins; asap7 has no LVS deck, so metal and vias are traced to the cells' pins), the router ended clean after iteration 10; views of both modes and corners (LEF, Liberty, SDC, SPEF, netlist, GDS) built by make views on it, their SDC read by plain OpenSTA without error | sign-off run of R046 (a7b1d35), make views and make checks on it | met for R046 (DRC sampled) |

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
| `make cts`, `make grt`, `make route`, `make finish` | clock trees with the macro clock branch; global routing with the clock balance, then a session that routes the block again with resistance-aware layer assignment, repairs slew, load, setup, bounded hold, hold on the scan inputs that it leaves (a buffer chain on each such SI pin alone) and setup again on that route's parasitics, and routes the repaired block again (`GRT_REPAIR=0` skips the repairs); every global route is resistance-aware (`ENABLE_RESISTANCE_AWARE`); detailed routing; and fill and GDS of the routed database without the ECO |
| `make eco` | the scripted ECO stage on the routed database in three sessions (extraction, which writes no database, repair on the extracted parasitics, then detailed routing), with its fill and GDS; `ECO_REPAIR` lists the repairs (default `ports design slew clock setup skew hold`, or `none`), `ECO_ROUTE` is `all` (default, every net routed again from its guides) or `touched`, `ECO_REPAIR_ARGS` bounds the setup repair, and `ECO_GRID_REBUILD=1` builds the grid again from the floorplan's grid scripts, routes every net globally again and repairs once more on that route's parasitics |
| `make views` | LEF, netlist and a SPEF for each corner; for each mode (`func`, `shift`) at each corner an SDC with the port budgets as delays from the clock ports, and a Liberty model; the pin order. Each SDC is then read by plain OpenSTA |
| `make signoff` | every stage from a clean checkout to the ECO's GDS and the views, `signoff run`, then `make checks` |
| `make checks` | the project's own checks: scan shift, four-state reset, reserved M7 tracks, crossbar path (on the extracted SPEF from `make views`), SLVT share, cell count and the hand-off SDC read in plain OpenSTA |
| `make check-floorplan` | the floorplan and placement targets on a database |
| `make ci-place` | the flow to global placement with `signoff run --early`, the floorplan check and the scan chain trace |
| `signoff run signoff/nosean_tfe.toml --only lock,design,bench,mutants` | sign-off of the RTL and bench |

Three side scripts of earlier runs stay in `runs/` beside their records,
outside the build and CI, since the flow now does what they did or the
layouts after them do not need it; each runs as an ORFS `run` script
(`RUN_SCRIPT`) on the database of its run:

| Script | Database and commit | What it does |
|---|---|---|
| `runs/r033_apron_legalize.tcl` | R031's clock stage (136c5c3), for run R033 at 8444356 | adds the state macros' aprons of the tap-stage hook and legalizes the cells out of them |
| `runs/r035_apron_vias.tcl` | R033's global route (8444356), for run R035 | removes the rail stack vias under the pin gaps and aprons, as the grid hook does since a1fd4f0 |
| `runs/r037_move_ties.tcl` | R036's clock stage (fa37bdb), for run R037 at 4bd2309 | moves the tie cells and clock leaves near the inner state macros' pin edges beyond their aprons |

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
| Test command | `make test`: elaboration at 12, 16 and 20 banks, then the 10 bench runs | 4.1 min for `make test` on commit 0389dce beside a detailed route at 12 threads (10 passed); 2.6 min for `tb/run.sh` on the RTL of 3c6cd7d beside a placement run (build 81 s with the C++ compiled at -O0, runs 74 s); with the compiler's default -Os the build alone took 16.7 min on the same RTL |
| RTL sign-off | `signoff run --only lock,design,bench,coverage,mutants` (coverage 1.5 min at 2 threads, the rest 23 min at 3 threads) | 25 min |
| Flow | `make ci-place`: synthesis, floorplan and global placement, then `signoff run --early`, `make check-floorplan` and the scan chain trace on the globally placed database, with three floorplan-check selftests and one of the trace | 33 min |

The flow step was run end to end by `make ci-place` at 4 threads, beside
another flow run, in 33 minutes (synthesis 5, floorplan 6, global placement
16, of which 2 in the hook's repair, `signoff run --early` 4, the checks and
selftests 1.6), and passed. The last CI run before it, of commit c978b19,
took 40 minutes. CI exceeds the 20-minute aim, mostly in global placement
and the mutants.

The flow step fails on an unconstrained endpoint or a constraint that matches
nothing (`signoff run --early`), on an illegal macro or an unconnected
supply pin (`check-floorplan`), and on a broken chain, a chain count other
than 17 or a scan flop on no chain (the chain trace). Coverage is in the RTL sign-off step, at
90% of lines and branches: on commit 9727303 (the RTL of the third timing
round) it reached 100% of lines (1,284) and 99.1% of branches (564 of 569),
as on commit 62193b1.

The mutants check read commit e3b8891, whose RTL is that of the mended
commit 2c51e28, and caught 28 of the 30 mutants drawn over all modules and
18 of 20 in control logic. Its draw is that of 2c51e28, and mutants 14 and
18 were caught (runs resets and rewind). On commit c0e19f4, with the
lane-order cuts of run rewind, it caught 29 of 30 and 18 of 20.

The following table gives the survivors of e3b8891. Mutants 12 and 24 were
read in the check's mutated netlist and run with its own bench binary.

| Mutant | Change in the check's netlist | Result |
|---|---|---|
| 12 | bit 61 of the odd send-state macro's write mask held at 1 | Survives, and no port shows it. The check names the net by bit 0, since one net (`~resend`) drives bits 0 to 59 and 61 to 63 of the mask and bit 60 is a constant 1. |
| 24 | lane 1's report seen as valid in the third term of the scheduler's resend order only, the term that tests lane `resend_start + 2` | Caught by the lane-order cuts (run rewind). |
| 93 | the register block's write data loaded in every cycle, not only at the start of a request | Survives, and no port shows it. |
| 105 | the acknowledge processor's probe gate held at 1, so it takes the lane answer to a query made in the last cycle of the wait | Survives, and no port shows it. |

Mutant 24 acts only while the resend order starts at lane 3 and lanes 3
and 0 have no report. It then takes lane 1, and the connection that lane
reported last is restarted at una. The lane-order cuts first cut a
bystander connection once in lane 1, close it and open it again with four
words unacknowledged. A second connection then fills the FIFO of stalled
lane 2, found at the ports, and five acknowledgments free five pages in
turn under its one waiting restart segment. Lane 2 reports alone five
times, so the order passes every starting lane, and the mutant restarts the
bystander at word 0 (`segment starts at word 0, expected 4`). Every step
waits 40 cycles, so the case depends on no exact delay. The case of mutant
18 (the 87-beat cut of run rewind) still hits at one delay only, two cycles
of the 0 to 7 tried.

The following table gives why no specified port shows the three survivors.

| Mutant | Why no port shows it |
|---|---|
| 12 | Bits 61 to 63 of a send-state word lie above the 61-bit state. Every write drives them with 0 and the scheduler reads only bits 0 to 60, so the resend write that now also writes bit 61 changes no bit that is read. |
| 93 | The ring node changes its request data only when it takes a request, and it takes one only after the answer to the previous request has reached it. A ring reset takes the core's service to idle before the node can come up again. The data are therefore constant from well before the start of a request until its answer, and the writes of `CTRL`, `OPEN_SEQ`, `OPEN_WND` and `CONN_CMD` use them only in the answer and command states. |
| 105 | The close that starts an open is taken in cycle C and writes the table in K4, in cycle C+6. A pick that loads a slot does so by cycle C+6, so the slot shows on the lane query from cycle C+7 on, and from then the lanes only drain the connection. A lane's pending resend report also shows on the query, and it needs a segment of the connection in that lane, which already shows by cycle C+7. The mutant's only port effect is an open served one or two cycles earlier, for which the interface gives no cycle. |

Nosean-TFE is one flat level, so flat timing across a hierarchy does not
apply to it.

## Status

What is closed and what is open is given by the table above and by
`signoff/pending`. Every bench run passes on the RTL, and the RTL sign-off
(lock, design, bench, coverage and mutants) passes on commit ff41df4, the
current RTL. R046's ECO stage is the layout of that RTL, and its full
sign-off run (a7b1d35) is the last one; R046's databases are gone, and
R047, the same RTL laid out again, stands at global route with its
detailed route stopped.

The overflow over the bank row in runs R019 to R022 came from the scan
stitch, whose sort keys were reversed, so that chains jumped across the row
at nearly every link (about 4,500 crossings with 18,414 repeaters). With the
chains ordered by row (run R023), 1,766 nets cross the row, placement meets
setup with ideal clocks, and the global route has no overflow.

Open, in order (figures from R046's sign-off run and make checks):

- Hold at every corner (-49.0 ps at SS, -37.8 ps at TT, -39.8 ps at FF)
  and port skew (74.5, 62.4 and 56.4 ps against 50) sit behind the
  ingress beat gate. The ECO's clock-pin slew repair gave that gate's
  clock pin (102.9 ps of slew at SS in the ECO's own check, against its
  60 ps) a BUFx12 of its own, which delays the beat registers' branch;
  the hold repair after it saw the new wire only as an estimate. Before
  the ECO the port leaves stood within 19.8 ps at global route. Commit
  847ad54 makes the repair clone such a driver at the pins over, so that
  their clock passes as many cells as before; on R047's clock-stage
  database with placement parasitics and a 40 ps limit the moved pins'
  arrival changed by -54 to +19 ps, so the clone still moves a branch,
  by less than a level. It has not run on a routed layout.
- Setup at SS: -38.4 ps on 12 endpoints, the scheduler's `p1_valid` to
  `probe_clear` path, also the worst before the ECO; met at TT and FF.
- Slew: 69 pins over 320 ps at SS (35 at TT, 27 at FF), the worst a
  repeater input in crossbar slice 1 (524.6 ps) and read-side gates of
  banks 14, 2 and 0, on nets that the ECO routed again.
- A second ECO round on the ECO stage's database (`make eco ECO_FROM=eco`)
  repaired setup and hold on its extraction (+0.4 and +10.0 ps, 1,144 hold
  buffers), but its incremental route met DRT-1231 on an unmoved cell's
  pin twice, and the third route was stopped when memory ran out beside
  the sign-off run; commit 5face18 routes again after DRT-1231 with the
  named pins' nets cleared, which is not yet seen to finish. The round
  leaves the clock-pin slew buffer, so it would not mend the port skew.
- The clock balance at global route does not converge. Each complete
  global route moves the clock nets again, and with incremental routes the
  second round made every figure worse as well (scratch run on R043's
  clock stage), so the balance keeps one round unless macro or port
  leaves miss. The macro clock offsets are measured at global route only.
- The cell count is 3.56 times the specification's estimate (170,741 in
  R046's ECO stage), mostly in the connection table and the hold buffers.
- `make signoff` as a whole has not been run from a clean checkout; the
  stages of R046 ran from synthesis to the ECO in one build folder, and
  the sign-off command was run on it by hand. R047 ran `make route` from
  an empty build folder as far as the detailed route, which was stopped.
- Stage times on this session's machine were about 1.6 times R046's
  (global-route stage 1 h 53 min against 1 h 5 min), so synthesis to the
  end of the ECO no longer fits one session; the stages restart from the
  last saved database.

The runs are recorded in `runs/`.
