# Styrax-TCD

Styrax-TCD is the 1000BASE-T trellis-coded decoder partition of a single-port
industrial gigabit PHY, implemented on IHP SG13G2 for a 137.5 MHz core clock.
It takes one equalized 4D sample per enabled cycle from the echo/NEXT
canceller on its west side and delivers one 4D PAM5 decision per enabled cycle
to the PCS on its east side. Four identical pair tiles (`tcd_tile`, placed as
`u_tile0` to `u_tile3`) keep the survivors and decision-feedback tails of
their pairs and form the branch-metric candidates; the top (`tcd_top`) holds
the eight-state add-compare-select, the final decision, a sign-sign LMS engine
with four 256 x 32 SRAMs, and a 20 MHz serial control ring.

**Redesign for release 1.1, globally routed, not signed off.** This commit
holds a redesign of the ACS loop, the floorplan and the tile's long cycles,
with the RTL freeze of 9757f1e reopened for it (runs/rtl-changes.rst). The
four tiles stand in two rows, north and south of the strip, with every pin
block at the die's middle, so that every register of the ACS cycle sits at
one hub with a clock branch of its own (specification, sections 6 and 7).
The loop compares path metrics by a prefix comparator and arrives at
4.53 ns at synthesis against 5.61 ns (runs/acs-loop-3.rst), and at 4.43 ns
since each tile's decisions are formed after its pair's copy of the
choice rather than ahead of registers of their own (runs/acs-loop-4.rst,
proved equal at the outputs); the tile forms
its partial tails ahead of the decisions and its sample terms less the
tap-1 products (runs/tile-18.rst). At its 58% start, 1,104.96 x 438.48 um,
the tile routes globally on Metal1 to Metal4 with no overflow and meets
every class at placement under its model; with its placement density
capped, a tree of smaller buffers, a data slew limit of 0.35 ns in the flow
and repair at global routing, the global router's parasitics read it
within 0.21 ns (runs/tile-22.rst). With Metal2 given less room in global
routing and Metal4 more, its detailed route has about a fifth fewer faults
than tile-22's after each of its first passes (83 faults after 27
passes in 5 h 24 min, against tile-21's 321 after 22), not converged; the
same route on eleven threads repeats it pass for pass, and the router
cannot continue a route from a written database, so each route of the
tile must run uninterrupted to its end (runs/tile-24.rst); a square tile of the same area routes with fewer faults
still, but in the corner floorplan that it needs the ACS loop places 0.9
ns worse (runs/tile-23.rst, runs/top-31.rst). The top, with a buffer tree for
each reset and the channel between the south tiles kept for the pins'
wires, routes globally with no overflow, and its hold is repaired again
on the global route's wires (runs/top-35.rst). There setup misses at slow
by 0.97 ns on the ACS loop and by 0.70 ns in the LMS engine's step. Hold is
met at both corners (by 0.163 ns at slow and 0.032 ns at fast), every SRAM
input keeps 0.30 ns of hold beyond the Liberty's for the SRAM model's wider
window, and no pin breaks a slew, capacitance or fanout limit. A detailed
route of an earlier placement had 254 faults after 14 passes, at the hub's ends of the crossings to the
pin blocks, and had not converged (runs/top-27.rst). The room of smaller
tiles does not help the loop: each pair's candidate registers follow their
pin block, so a taller strip lengthens the loop (runs/top-32.rst).

The core reset clears the decision ports as soon as `rst_n` falls. The
ring side learns of it through a synchronizer of `ring_clk`, so an update
at one of the first three `ring_clk` edges after the fall may still be
taken, and is then dropped, and every later update is refused. The core's
registers clear at the 24th `clk` edge after the fall, after the last
update that the ring side can take. The window SRAMs are not clocked from
that edge to the second edge after the release, so that a core reset
changes no SRAM input near an edge that clocks it and the SRAMs keep their
contents (the interface specification, section 5.1; runs/reset-2.rst). On the globally routed top
the sign-off command's checks that need no detailed route pass: the early
run's constraints and exceptions, size, placement, macros, and, on a copy
with the final stage's net names and supply connections, structure,
crossings, grid, equivalence with the synthesized netlist and with the RTL,
and every bench run on both netlists from random starts (runs/top-35.rst). Neither level of the redesign has been through a whole
run of `signoff`: the gates before routing are not all met, and every
open item is in signoff/pending. The figures below, and the hand-off
views, are those of the frozen design (release 1.0 and its repair round
eco-6), which `make` no longer builds.

**Status of the frozen design: not signed off.** The tile, rebuilt from this repository
(tile-15, 537.60 x 861.84 um, signals on Metal2 to Metal4), passes every
check of `signoff` but setup and its outline goal: setup misses by 0.70 ns
inside and 0.50 ns at its output budget, and at the specification's 58%
start the tile did not route on its four signal layers, so it keeps a
463,325 um2 outline against the 427,000 um2 limit (runs/signoff-4.rst,
runs/tile-16.rst). Three attempts on the tile's setup are recorded; what
limits them is the depth of the partial tail's multiply and add between
registers whose clocks cannot move without moving the port budgets
(runs/tile-15.rst, runs/eco-1.rst, runs/tile-17.rst).

The top (top-20) is routed clean, and its repair round (eco-6), which
`make signoff` builds on it, went through one whole run of `signoff`
(runs/antenna-1.rst, runs/signoff-7.rst): every check passes but setup,
the level check and the record. Setup misses by 2.23 ns at slow on the ACS
loop (8.0 ns of loop logic against the 6.70 ns that the period leaves);
the level check waits for the tile's own sign-off. Hold is met at every
corner in both modes (+0.026 ns at fast), slew and capacitance meet their
limits at the SRAM pins, every port has a buffer, LVS passes with the tile
taken from its own clean DRC and LVS run, and the kit's DRC deck finds
nothing in the merged GDS, the tiles included (density not checked). The
round also repairs the antennas of the gates behind the tile's input pins,
which the tile's abstract hides from the router: the project's strict
antenna check, which credits a diode or driver only from the layer that
joins it, found tile 2's `enable` input at 389.9 against 200 on the
previous round (eco-3) and passes on eco-6, with two gates between 200 and
its tolerance of 220. Over the top and all four tiles the routed clock
tree gives 0.450 ns of skew and 3.892 ns of insertion at slow (0.182 and
1.669 ns at fast); flat timing of the whole hierarchy meets hold at both
corners and misses setup (-2.228 ns, -0.697 ns across a tile boundary);
every one of the 24 scan chains shifts in simulation. The RTL is frozen at
commit 9757f1e, with two later changes for failing tests
(runs/rtl-changes.rst), and the die outline is locked (section 6 of the
specification).

**Release 1.0: commit 479ca2a, not signed off.** `make signoff` ran from a
clean checkout of that commit with a build folder that started empty
(runs/release-1.0.rst). Both levels were built from the repository, and
the rebuild repeats the recorded databases exactly (tile-15, top-20 and
its repair round eco-3). The tile's sign-off run is OPEN on setup, its
outline goal and the record; the top's on setup, the level check and the
record; the flat timing misses setup, and the floorplan check fails on the
tile's utilization. Under the release bars (`make release`) both levels
fail on those open items. The hand-off views (`make handoff`) of the
release are written from that build. Since the release, the top's repair
round also repairs the antennas behind the tile's pins (eco-6 in place of
eco-3); the release's figures are those of eco-3.

![Routed top after its repair round (eco-6, on top-20): four tiles in a row along the north, the strip with its four SRAMs along the south](runs/eco-6_final.png)

## Targets and results

The following table gives each target of the specification against the
latest measured figure of the frozen design, with the run that made it;
the redesign's placement figures are in runs/top-21.rst and runs/tile-20.rst. The release run
(release-1.0, commit 479ca2a: `make signoff` from a clean checkout and an
empty build folder, then `make release`) gave the same figures as the runs
named below for the tile (signoff-4) and, for the top, as signoff-6, the
whole sign-off run on the top's repair round of the release (eco-3). The
top's figures below come from signoff-7, the whole sign-off run on its
current repair round (eco-6), which differ from signoff-6 by at most
0.003 ns and 0.2%. Runs are recorded in [runs/](runs/index.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, sample port to decision port | at most 20 enabled cycles | 19 | bench, every run (signoff-4) |
| Throughput | 1 symbol per enabled cycle | 1.000 | bench `+case=workload` (signoff-4) |
| Decisions bit-exact to the reference model | every decision | every decision of the case runs, on RTL and on the final netlists of the tile and the top | bench, gatesim (signoff-4, signoff-7) |
| Setup at slow corner, tile | WNS no worse than -0.36 ns at placement, 0 at sign-off | -0.10 ns at placement; -0.70 ns inside and -0.50 ns at the output budget at sign-off | tile-15, signoff-4 |
| Setup at slow corner, top | WNS no worse than -0.36 ns at placement, 0 at sign-off | -0.38 ns at placement, -1.67 ns at global route, -2.23 ns at sign-off (ACS loop); the redesign, not signed off: -0.97 ns at global route (ACS loop) | top-19, top-20, signoff-7, top-35 |
| Hold at slow and fast corners | met | tile +0.051 ns; top +0.108 ns at slow, +0.060 ns at typical, +0.026 ns at fast, in both modes; the redesign, not signed off: +0.163 ns at slow and +0.032 ns at fast at global route | signoff-4, signoff-7, top-35 |
| Tile utilization | 58% at start | 50.6% at start on a 537.60 x 861.84 um tile; 58% did not route on Metal2 to Metal4 | tile-15, tile-16 |
| Tile outline | at most 427,000 um2 | 463,325 um2 | signoff-4 |
| Die outline | at most 3,195,000 um2, 1.59 to 1.61 | 2,259.84 x 1,413.72 um (3,194,781 um2), 1.5985 | signoff-7 |
| Scan chains | at most 300 flops, balanced within 10% | 24 chains of 276 to 286 flops (3.5% apart) through the routed top and its tiles, each shifted in simulation; chain 23 ends on `u_ring.segment[9]` | signoff-7 (`make scan-shift-top`) |
| Clock insertion | 4.6 ns | 3.892 ns at slow, 1.669 ns at fast, over the top and all four tiles, routed, with SPEF | signoff-7 (`make clock-skew`) |
| Clock skew over all five partitions | 0.6 ns | 0.450 ns at slow, 0.182 ns at fast, same run | signoff-7 |
| Static IR drop | 1.5% tile, 1.5% top | tile 0.34%; top 0.234% on VDD, 0.128% on VSS | signoff-4, signoff-7 |
| Power | sustained workload, typical | tile 29.43 mW, 100% of pins annotated; top's own 70.68 mW, 100% of 132,837 pins annotated; the whole partition 188.4 mW under the release bars, which count each tile at its own run's 29.43 mW (the tiles' activity is their own bench's, not the top's workload) | signoff-4, signoff-7, release-1.0 |
| Coverage | 90% of lines and branches | top 97.9% lines, 96.8% branches; tile 100% | CI coverage runs (runs/mutants.rst, section 3) |
| Mutants | 85% of 30, 70% of 20 control | top 100% (30 of 30), 100%; tile 93.3% (28 of 30, both survivors proved equivalent), 100% | runs/mutants.rst, section 4 |

## Use

The project needs the installed `signoff` command (the sign-off of every
level), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, OpenSTA (`sta`), Verilator 5, Icarus Verilog 13, Python 3, GNU
patch and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs, is:

    make test

It runs the bench of both levels with `signoff run --only lock,design,bench`,
the ring reset bench (`tb/ring_reset`, each update near a reset judged as
the interface specification's section 5.1 gives it, and the release timed
at the ports), the gate-level ring bench with its case on the earlier ring
segment (`tb/ring_gate`, updates near the fall of `rst_n` on a netlist with
the cells' delays at slow and fast), the window bench with its case
(`tb/reset_window`, the words captured between the fall of `rst_n` and the
core's clear kept), the coverage and mutant checks of
both levels, the equivalence proofs of the tile's surviving mutants with
their failing cases, the four-state Icarus run, the tile's flow through global placement with its constraint checks,
`signoff run --early` on both levels, and the floorplan check with its
deliberately bad input. The checks run side by side (`make -j 12`).

Other targets: `make tile-place`, `make top-place` (flow to placement of each
level), `make tile-final`, `make top-final` (each level to GDS), `make
signoff` (both levels from a clean checkout to GDS, then the sign-off command
on each and the project's own scripts: flat timing, clock skew and insertion,
scan shift simulation, the floorplan check and the strict antenna check), `make handoff` (GDS, LEF
with each pin's antenna gate and diffusion area, Liberty per corner,
netlist, SPEF per corner, SDC per mode and timing reports; `make
handoff-case` shows each read-back failing on a broken copy), `make tile-eco` and `make top-eco` (a repair round on a routed
level; the top's, which also buffers long SRAM pin nets and bare ports
and repairs the antennas behind the tile's pins, is the database that
`make signoff`, the project's scripts and the hand-off read;
runs/eco-3.rst, runs/antenna-1.rst), `make release` (the release bars on both levels,
after `make signoff`), `make cases`
(regenerate the bench cases from the model) and `make model-check` (model
self-checks; the committed cases must equal a fresh generation).

The repair round's scripts (`flow/eco.mk` and `flow/common/eco*.tcl`) built
eco-6 on the frozen top at commit a1e203e, from which `make signoff`
rebuilds it. The redesign has no routed database for them yet, and CI does
not run them. `make reset-memory` runs the gate-level simulation with
delays of a core reset in the engine's capture phase on a database of the
top's flow (`tb/reset_memory`, runs/reset-1.rst), outside CI.

The project's own scripts stand in for what the sign-off command does not
measure: `scripts/flat_timing.tcl` (timing of the whole hierarchy from each
level's netlist and SPEF), `scripts/clock_skew.tcl` (skew and insertion over
the top and the four tiles), `scripts/scan_shift.sh` (every chain shifted in
simulation), `scripts/check_floorplan.tcl` (utilization, pin sides,
layers, chains) and `scripts/antenna_strict.sh` (the kit's antenna deck
with a diode or driver credited only from the layer that joins it, which
sees the gates behind the tile's and the SRAM's pins; `make
antenna-strict`). Each has a target or a
recorded run that feeds it a bad input and must fail.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking bench and the four-state run |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases and the floorplan check's bad input |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and Tcl hooks by level |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface specification and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Known weaknesses

- The tile misses setup at sign-off by 0.70 ns from the active coefficients
  to the partial tails and by 0.50 ns from the candidate slice registers to
  `cand_metric_b` against its output budget of 1.25 ns (runs/signoff-4.rst).
  The inner path is about 30 gates of the partial tail's multiply and add;
  the partial tail is short on both sides (-0.70 ns in, -0.28 ns out), and
  clocking the active coefficients earlier gained 0.12 ns inside but lost
  0.08 ns at `cand_metric_b` (runs/tile-17.rst, not kept). The port budgets
  were not moved: the flat timing of the routed hierarchy misses by 0.697 ns
  across the tile boundary itself, from a tile decision copy into tile 3's
  partial tail, so neither side of that crossing has slack to give
  (runs/signoff-7.rst).
- The tile starts at 50.6%, not the specification's 58%, and its outline
  misses the 427,000 um2 limit. At 58% global routing on Metal2 to Metal4
  did not converge in five placements and layer settings, and routing on
  Metal5 breaks the routing layers (runs/tile-16.rst). CI's floorplan check
  holds the tile to its own 51% outline; the final check holds it to 58% and
  fails.
- The repair round gains nothing on setup: on the tile it cleared slew
  misses only (runs/eco-1.rst), and the top's round leaves setup alone,
  since its misses are the ACS loop's depth (runs/eco-3.rst).
- The top's repair round estimates the nets that it edits from placement,
  and reads the extracted parasitics of the routed top over that, which
  still describe the old wires of the nets that lost loads to its buffers;
  the round's own extraction then replaces them (runs/eco-3.rst).
- The top's second global placement reverts at an overflow of 0.16 after a
  divergence warning that follows its timing round; run without the revert
  it stops with GPL-0307 (runs/top-18.rst). A converged variant places
  0.4 ns worse.
- The ACS loop misses setup at the top: -2.23 ns at sign-off on the top's
  repair round (runs/signoff-7.rst). Its 8.0 ns of logic from the candidate
  registers to the tile decision copies exceed the 6.70 ns that the period
  leaves after uncertainty and setup time, and the capture clock comes
  0.46 ns before the launch, most of it the 5% derate on about 3.3 ns of
  unshared tree. Balancing the gated branches left the loop's worst path
  nearly unchanged. Taking the compare's sign from a carry-save row cut
  0.38 ns of logic and met at placement with the loop alone, but lost more
  than the original once the tree's repair was legalized
  (runs/acs-loop-2.rst). The redesigned loop compares path metrics and
  arrives 1.08 ns earlier at synthesis (runs/acs-loop-3.rst), and 0.11 ns
  earlier again with each tile's decisions formed after the pair choice
  copies (runs/acs-loop-4.rst). It still misses at global routing, by the
  figure given at the head of this file (runs/top-35.rst).
- At global routing the LMS engine's step, from the sequence register
  through the accumulator select, the step and its saturation, misses by
  0.70 ns (runs/top-35.rst).
- Hold is met at global routing, but no repair round on a routed database
  and no extraction has run on the redesign. Flat timing of the tree
  databases with pin loads alone misses hold by 0.375 ns at slow and 0.166
  ns at fast at SRAM 2's data pins, timed without wires and ahead of the
  repair at global routing, and by 0.135 ns at fast on a scan path between
  window read registers (runs/top-35.rst).
- The core's registers clear at the 24th `clk` edge after `rst_n` falls,
  so `clk` must run while `rst_n` is low, and the core goes on for 23
  cycles after the fall, with its decision ports already cleared. The
  held reset waits that long so that it asserts after the third `ring_clk`
  edge after the fall, the last at which the ring side, which learns of the
  reset through its own synchronizer, can still take an update. That bound
  rests on the specification's clock rates (167 ns of `clk` against 150 ns
  of `ring_clk`), not on a handshake: below 18 MHz of `ring_clk` an update
  at one of the first three edges can come after the core's registers have
  cleared, and is then dropped as well (the interface specification,
  section 5.2). That a core reset keeps the SRAM
  contents rests on the memories' run flag and on registers of `clk`, which
  no path of the sign-off timer covers, since it does not time through a
  register's clear. The gate-level simulation with delays (`make reset-memory`) passes on the
  committed design's global route at all 36 reset offsets, with the
  contents kept. It uses one corner (slow), the global route's wire
  estimate and the tiles from RTL without delays, and Icarus does not
  evaluate the SRAM model's own timing checks, so the bench applies their
  windows itself (runs/reset-2.rst).
- The ring reset bench is a simulation of the RTL without delays, so it
  cannot show a reset edge that meets a clock edge; its reset edges are
  kept at least 0.2 ns from every clock edge. The gate-level ring bench
  (`make ring-gate`) moves the fall of `rst_n` across the update edge on a
  netlist of the ring side alone, synthesized apart from the top, with the
  cells' delays at slow and fast, without wires or a clock tree, and with
  the clock gates' own delays set to zero; it passes at both corners
  (runs/reset-2.rst).
- No bench checks how a command whose result crosses to the ring side
  around the fall of `rst_n` is reported (the interface specification,
  section 5.1: done with its result when the result has reached the ring
  side by the last `ring_clk` edge whose response reads `ready` 1, dropped
  otherwise). The ring reset bench makes its update at the first to fifth
  edge after the fall, when no result can cross before `ready` falls.
- A low pulse of `rst_n` shorter than 24 `clk` cycles, below the
  specification's minimum of 32, does not assert the held reset, while the
  ring side may see it and drop its request, which can leave the two sides
  of the ring handshake out of step; no bench applies one.
- The redesigned tile at its 58% start routes globally with no overflow
  only with Metal3 given in full: at an adjustment of 0.05 the kept
  placement of tile-22 overflows 47 gcell edges, and at 0.15 the router
  relaxes the clock nets' spacing rules. Its detailed route had 321 faults
  after 22 passes and had not converged (runs/tile-21.rst); the lower
  placement density of tile-22 left the first passes' counts within 8% of
  tile-21's (runs/tile-22.rst). Most faults lie on Metal2; with Metal2 at
  0.80 and Metal4 at 0.10 in global routing the passes have a quarter to
  three fifths fewer faults than tile-21's (83 after 27 passes, 5 h 24 min
  on eight threads), and had not converged (runs/tile-23.rst). The router
  of this OpenROAD cannot continue a route from a written database (it
  starts over at the first pass), so a route that is interrupted is lost; holding the densest column (x = 700 to 800 um,
  up to 109% of its bins) lower in placement lengthened the wires and
  overflowed Metal3 (runs/tile-24.rst). The horizontal wire has Metal3 alone, and in the wide
  tile it exceeds the vertical wire; a square tile of the same area has
  a fifth to a half fewer faults again over its first 17 passes, but it needs the
  tiles at the die's corners, where the ACS loop placed 0.9 ns worse
  (runs/top-31.rst). At global routing, after the flow's repair by sizing,
  the candidate outputs miss by 0.09 ns and the coefficients' cycle into
  the tails by 0.08 ns; a repair probe with buffering meets every class
  there (runs/tile-23.rst).
- The strip holds the top's cells at about 87% of its free area in the
  placer's count, so the ACS loop's 26,000 cells cannot be held more
  compact than their present spread: a region for them stopped global
  placement (the placer counts every block of the die into a region's
  area), and drawing them to the hub left it at 100 to 152% and failed
  legalization (runs/top-30.rst).
- The placement model reads the redesigned loop 0.6 ns worse than the tree
  then gives (runs/top-27.rst).
- The flat timing of the routed hierarchy misses by 0.697 ns across the
  tile boundary, from a tile decision copy into tile 3's partial tail, and
  by 0.458 ns from `sample_valid` to tile 1's farthest clock gate
  (runs/signoff-7.rst).
- The top's level check waits for the tile: `signoff` passes a level only
  once every hardened block in it has passed a whole run of its own.
- The top's detailed route took 1 h 45 min on eight threads with the
  buf_4/buf_8 tree, after about two hours of rebuild to global route; its
  remaining faults in the late passes lay along the strip's top edge below
  the tiles' pin blocks, where the rows are 82 to 88% full after the tree
  (runs/top-20.rst).
- The flow's own setup repair with buffering strings rebuffer chains that
  legalization pulls apart. Both levels now repair by sizing, then
  buffering, then take every rebuffer cell out again and size once more.
  In the tile that cleared a chain of fourteen on the candidate outputs
  (runs/tile-21.rst); in the top, taken out before legalization, it gained
  nothing on the loop (runs/top-27.rst).
- The sign-off command does not see antennas across an abstract's edge,
  and the tile's abstract carries no antenna values, so the top's flow up
  to its detailed route does not see the gates behind the tile's pins
  either; only the repair round does, by giving each tile input the
  smallest gate area that it meets (runs/antenna-1.rst). The strict
  antenna check stands in for sign-off there: it passes on the top with
  two gates between the kit's 200 and its tolerance of 220 (an SRAM's
  inner gate at 202.1, a decision copy's input at 200.0).
- The bench runs take about 29 to 37 s of simulation, near the 40 s aim.
- The top's mutant draw follows the RTL. On the RTL before acs-loop-4 its
  survivor 22 was caught by one near-tie in a fixed stream of the `window`
  case, which a change to that case can lose. On the current RTL the draw
  has two survivors: 24, proved equivalent by `make mutant-proofs`, and 11,
  the held reset asserted at the fall, which the sign-off command's bench
  does not catch and the project's window bench does (`make
  reset-window-case`); the sign-off command counts its own bench alone
  (runs/mutants.rst, sections 4 to 7).
- The top's placement rests on a divergence check: in three of five runs
  its second global placement reported a divergence after its last timing
  round and went back to its step of least wire (overflow 0.216), and
  those placed well; in two it ran on to the target overflow, its wire
  grew nearly threefold, and the LMS engine or the loop spread by several
  nanoseconds. Stopping it at an overflow of 0.20 or 0.23 keeps it from
  collapsing but places the loop 0.4 to 0.6 ns worse (runs/top-32.rst).
  One placement of the top therefore does not tell a change of a few
  tenths of a nanosecond.
- In shift mode every SRAM is clocked, with its enables taken from
  shifting registers. This is harmless to function but costs shift power.
- Release 1.0 is not signed off: both levels fail the release bars on their
  open items (runs/release-1.0.rst).
- The flow's own make follows file dates, not contents: each `make
  signoff` merges each level's GDS again, which writes a new file with the
  same layout. The sign-off command takes a block as clean only from a run
  on the same GDS file, so the tile's run must follow the last make of the
  flow; `make signoff` orders it so (runs/signoff-6.rst,
  runs/release-1.0.rst).