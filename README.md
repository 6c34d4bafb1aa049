# Breezeway-ACS

Breezeway-ACS is the four-channel lag autocorrelator of a submillimeter
spectrometer chip, built in ASAP7 for a 1.125 GHz core clock. Each channel
takes one IF sub-band as two ADC lanes of valid-qualified 4-bit samples at
137.5 MHz, realigns them on their block markers, replays each 2,048-sample
block four times through 16 lag engines, and accumulates 512 lags in 32-bit
sums. The block is one hardened channel partition (`acs_channel`, four
single-port ring banks), placed four times, and a top level (`breezeway_acs`)
with the lag memories (16 two-port regfiles), dump control, an APB register
file and a 64-bit valid/ready readout.

![Layout of breezeway_acs](doc/images/breezeway_acs.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, what chip integration must provide (bump array, views,
pins) is in `doc/integration.rst`, and the design review is kept in
`doc/design_review.rst`.

## Status

Release 1.1 gates the clock pins of the sixteen lag memories with their read
and write enables, as an ECO on the released routed top (`doc/plan.rst`,
Release 1.1). The RTL change is the patch in `eco/`, the ECO stage is
`flow/breezeway_acs_eco1/`, and its sign-off configuration is
`signoff/breezeway_acs_eco1.toml`. Its layout passed sign-off with `--record`
at 161.2 mW on the workload run against the goal of 185 mW
(`runs/r16_eco1_gates.rst`, `runs/signoff.csv`). The release run of 1.1 from
a fresh clone is not yet recorded, so release 1.0.1 below is the signed-off
release.

Both levels are signed off, and release 1.0.1 below is commit `3aa5d0f`. One
`make signoff FLOW_THREADS=6 SIGNOFF_FLAGS=--release` on a fresh clone of that
commit with an empty `build/` rebuilt both levels to GDS, wrote and read back
the hand-off views, and gave SIGNOFF PASS for `acs_channel` and for
`breezeway_acs` under the release bars, and every target script of the project
passed, in 115 minutes (`runs/r15_release.rst`). `runs/signoff.csv` comes from
the release run's layouts. The top's static IR drop is taken with feed points
at the bump array of `doc/integration.rst`, and `signoff/pending` is empty and
removed. The RTL is frozen at 512 lags (`doc/plan.rst`). The figures below come
from the run that each row names. Figures from `r08` were measured again in
`r15` and are the same.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Core clock, setup and hold, `func` and `shift`, SS and FF with 5% OCV | 888.89 ps | partition: setup +20.3 ps, hold +9.9 ps; top: setup +33.0 ps, hold +8.6 ps; flat: setup +15.1 ps, hold +8.8 ps | met | r08 |
| Lane clocks, APB clock | 7.2727 ns, 10 ns | flat worst setup +3,319 ps (lanes), +4,704 ps (APB) | met | r08 |
| Core insertion | 595 ps | 507.2 ps SS, 351.0 ps FF (flat) | met | r08 |
| Core skew in a partition, block-wide | 80 ps, 100 ps | 42.1 ps; 70.3 ps SS, 69.8 ps FF (flat) | met | r08 |
| Lane insertion, skew | 350 ps, 80 ps | 105.8 ps, 6.0 ps (flat, SS) | met | r08 |
| Gray bus arrival spread, bit delay | 300 ps, 800 ps | all 16 buses; SS: 22.9 ps (odd lanes' `read_gray`), 147.6 ps (even lanes' `read_gray`); FF: 10.5 ps and 67.5 ps on the same buses | met | r09 |
| Partial-sum latency | 7 cycles | 6 cycles (netlists) | met | r08 |
| Partition utilization | 52% | 52.6% after global placement in the frozen outline | met | r08 |
| Outlines (die area) | 11,377 µm², 97,805 µm² | 11,376.8 µm², 97,804.1 µm² | met | r08 |
| Top channels and gaps | 12 um | north 11.88, south 6.48, gaps 5.39 to 5.44 um | met | r08 |
| SLVT share per level | 25% | partition 4.2%, top 0.0% (final layouts) | met | r08 |
| Routing layers | M5; M7 with M8, M9 for power | partition M2 to M5, top signals up to M7 | met | r08 |
| Static IR drop per rail | 1% partition, 2% top | 0.53%; top 1.66% VDD and 1.66% VSS at the bump array | met | r15, r07 |
| DRC, LVS, router | clean | 0 markers beyond the stock blocks' rules, LVS and routing clean at both levels | met | r08 |
| Block cycles (bench figure) | 8,192 | 8,192 | met | r08 |
| Cells | 52,000 per partition, 28,000 top | 24,804 per partition, 9,860 top (synthesis); 109,040 in all levels | met | r08 |
| Bench | all runs | 12 of 12, coverage 100% of lines and branches, mutants 28 of 30 and 19 of 20 (top), 26 of 30 and 20 of 20 (partition) | met | r15 |
| Spectra bit-exact to the model, random lane-clock phases, 0 to 12 words of skew | every readout word | every lane offset from -12 to +12 words held for whole frames, 0 and 12 in both lane-phase orders; 28,664 words in 111 frames per pass on the RTL and on the synthesized and final netlists of both levels, 12 phase seeds | met | r14, r15 |

Open items and known weaknesses:

- Each lag memory takes 6.06 mW in the internal power of its two clock pins,
  which run at every core cycle whether the bank is accessed or not, 97 mW in
  all. Gating each port's clock with its enable would save about 72 mW and
  lower the top's IR drop, but it is an RTL change and was not made
  (`runs/r07_top_grid.rst`).
- The top's clock reaches the partition pins at 295.1 ps of its 300 ps share.
- Seven mutants survive with written reasons (`runs/mutants.rst`): three in
  the top's draw (power only, `scan_en` in mission traffic, a power-up state)
  and four in the partition's draw that change no output, which leaves the
  partition's draw over all modules exactly at its bar of 26 of 30.
- The sign-off's analysis draws a partition's current at the middle of each of
  its supply straps, so the top's drop at the partitions is pessimistic; with
  the current spread along the straps, the sign-off's own script on the
  floorplan read about 0.4 points less.
- Current density is not judged, because the kit's technology LEF gives no
  current limit (no `DCCURRENTDENSITY`) and the sign-off does not check it.
  `make current-density` gives the chip team the worst current per strap on
  M5, M8 and M9, per via array and stack, and per bump, from the sign-off's
  IR analysis (`doc/integration.rst`, Current density).
- Twelve of the 25 lane offsets are held on one channel of one run, in one
  order of the lanes' clock phases, and no run has a frequency offset between
  lanes. The cut of a frame at a core reset is exercised at one point only
  (`runs/r14_bit_exact.rst`).
- The place-and-route tool was said to lose output at exit. The scripts now
  keep their verdicts in report files, but the loss itself was not seen again
  (`runs/r12_verdict_reports.rst`).
- The setup false path to `scan_out` also rests on the chip not sampling
  `scan_out` in `func`, which no netlist can show, and the exception proofs
  read cell behaviour from pin names (`runs/r13_exception_proofs.rst`).

## Release 1.0.1

Release 1.0.1 is commit `3aa5d0f`, and its sign-off ran on that commit itself:
`make signoff FLOW_THREADS=6 SIGNOFF_FLAGS=--release` on a fresh clone with an
empty `build/`, from 20:57 to 22:52 (115 minutes, exit status 0,
`runs/r15_release.rst`):

    SIGNOFF PASS acs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the same run `make handoff` wrote the views with `MANIFEST.csv` at commit
`3aa5d0f` and read every view back, and every own target script passed:
latency, Vt mix, the four-state reset simulation, scan shift through all
chains, clock figures, Gray buses, flat timing of both modes, channel widths,
the exception proofs and the current figures. The commits after the release
change only this README and `runs/`.

Closed: sign-off of both levels in every mode and corner, the targets of the
table above, spectra bit-exact at every lane offset in range, the cause of
the core-reset cut that differed between RTL and netlists (a testbench clock
start, `runs/r14_bit_exact.rst`) with the cut now specified in
`doc/interface.rst` and checked to the edge, verdicts kept in report files,
proofs of the exceptions inside one clock, the current figures for chip
integration, the hand-off views and the integration notes. Open: the items
listed under the table.

Release 1.0 (`161aa82`, signed off at `5cb866b`, `runs/r11_release.rst`) is
replaced by this release.

## Building and testing

The required tools are the installed `signoff` command, which is the project's
sign-off, the EDA tools named in `tools/README.rst` (synthesis, place and
route, simulation and equivalence, with their versions and the steps each one
runs), OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator and Python 3.
`rumur` (a Debian package) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: model unit tests, the bench with mutants, the reset simulation, synthesis of both levels, the partition through placement with its equivalence, floorplan, latency and scan checks, and the early sign-off of both levels |
| `make model` | The two protocol models in Murphi |
| `make layout` | Both levels to GDS |
| `make signoff` | Both levels from a clean checkout to GDS with their ECO stages, the hand-off, then `signoff run` on each level and the project's own target scripts (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make exception-proofs` | The proof of each timing exception inside one clock on the final netlists, after three broken cases fail |
| `make current-density` | Current per strap, via and bump from the sign-off's IR analysis of the top, after three broken inputs fail |
| `make clock-figures-eco1` and the other targets in `OWN_CHECKS_ECO1` | The project's own target scripts on the release 1.1 ECO's layout (`build/flow/breezeway_acs_eco1`, or the folder given as `ECO1=`) with the release's partition, writing under `build/eco1_checks/` |
| `make handoff` | The views for chip integration in `build/handoff/` with `MANIFEST.csv` (contents, SHA-256, commit): GDS (the top with its partitions merged in), LEF, Liberty at slow, fast and typical, netlist and the single SPEF of both levels, and standalone SDC of both modes, each read back by `make handoff-check` (`doc/integration.rst`) |

`build/` holds every generated file and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, the wrappers in `rtl/common/` and the macro models in `rtl/models/` |
| `tb/`, `tests/` | The top-level testbench, its cases (`tests/cases/`, made by `tests/gen_cases.py`), the model's unit tests, the reset and scan benches |
| `model/` | The bit-exact reference model and the protocol models |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | Floorplan, pins, macros, power grid, scan, clock tree and check scripts of each level |
| `scripts/` | The project's own target checks (latency, Vt mix, clocks, Gray buses, flat timing, channel widths, exception proofs) and the bump plan |
| `signoff/` | Sign-off configurations, the locked limits and the bump feed points |
| `designs/` | Design descriptions of both levels for the sign-off |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `runs/` | The table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, integration notes, design review, protocol models, verification plan |
