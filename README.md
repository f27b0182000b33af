# Rockfowl-OTB

Rockfowl-OTB is the track builder of an optical TPC readout in IHP SG13G2.
It joins timestamped hits from a camera with PMT samples from a digitizer into events, finds up to eight straight tracks in each event with a Hough transform, and sends each track with its line sums for z to the DAQ.
The chip (`otb_chip`) has a pad ring, its own units and three SRAMs, and places the hardened partition `track_engine` (four vote lanes, four vote banks) four times.
The core clock is 117.5 MHz (8.51 ns) at the slow corner (1.08 V, 125 C).

![otb_chip after its second route](doc/images/otb_chip_routed.png)

The picture is the routed chip of run chip-route-2: the pad ring, the four partitions north of the south band with the spine and its clock trunk between their columns, and the SRAM row along the south core edge.
The placed chip and the routed partition are in [doc/images](doc/images).

## Status

The partition is signed off (SIGNOFF PASS, run te-signoff-3). The chip has reached GDS with fill and seal ring, and its whole sign-off run (chip-signoff-1) ends SIGNOFF OPEN with every check passing but mutants; it is not signed off. The run is recorded in [runs/otb_chip_signoff.rst](runs/otb_chip_signoff.rst).
The RTL is frozen at commit 592a2e3. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit message.
Every figure below names its run. The runs, their commits and their reports are in [runs/](runs/README.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| cycles per hit | 8.0 at most | 8.0 | testbench workload, bench-2 | met |
| partition wake | 4 cycles at most | 4 (WAKE_MAX) | testbench stop_restart, bench-2 | met |
| stop-restart | 40 stops, 5 per clock and partition, 50,000 cycles, no loss | 48 stops, 8 each, 35,910 cycles, every word compared | testbench stop_restart, bench-2 | met |
| coverage of the RTL | 90% of lines and branches | chip 98.0%, 96.4%; partition 98.2%, 97.9% | chip-signoff-1, te-signoff-3 | met |
| partition setup and hold, 8.51 ns | slack 0 or more at slow and fast | +0.379 ns, +0.055 ns | te-signoff-3 | met |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | te-signoff-3 | met |
| partition static drop | 1.5% | 0.044% | te-signoff-3 | met |
| chip setup and hold, both modes | slack 0 or more at slow and fast | +0.884 ns, +0.067 ns | chip-signoff-1 | met |
| core_clk insertion to partition registers and macros | 5.9 ns | 4.37 ns | chip-route-2 | met |
| core_clk skew, within a partition and across the domain | 0.6 ns, 0.8 ns | 0.074 ns, 0.345 ns | chip-route-2 | met |
| cam_clk insertion, skew | 3.5 ns, 0.5 ns | 2.51 ns, 0.04 ns | chip-route-2 | met |
| pmt_clk insertion, skew | 3.5 ns, 0.5 ns | 3.26 ns, 0.43 ns | chip-route-2 | met |
| utilization | 52% at both levels | partition 52.7%, chip's own region 28.5% | te-place-2, chip-route-2 | open (chip) |
| channels between partitions | 40 um at most | 22.68 um | chip-route-2 | met |
| die | square | 3755 um x 3755 um | chip-route-2 | met |
| chip static drop | 1.5% | 0.73% (VDD), 0.65% (VSS) | chip-signoff-1 | met |
| chip sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, mutants 24 of 30 (80% against 85%) | chip-signoff-1 | open |

The derived outline at 52% utilization (specification, Floorplan sizes): a partition of 1400.64 um x 982.80 um (1,376,549 um2), a square chip die of 3755 um x 3755 um (14,100,025 um2), and channels of 22.68 um between the partitions of a column.

Closed: the specification, the reference model and its cases, the RTL at full size and its freeze, the testbench with every run passing on the RTL, the constraints of both levels and modes, both levels through placement and routing to GDS, the partition signed off, and at the chip every timing, clock, crossing, electrical, power, IR drop, equivalence, DRC (with density) and LVS item of the sign-off command together with the project's own scan, clock, flat timing and four-state checks.
Open at the chip: the mutant score (six survivors on logic that no input reaches, without better tests yet), which keeps the verdict at SIGNOFF OPEN, and the own region's utilization, which the square die fixes at 28.5%.
The open items and their figures are listed in [signoff/pending](signoff/pending).

## Using it

The project needs the sign-off command `signoff` (1.6d), which is the only judge of sign-off, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with IHP SG13G2 under `$PDK_ROOT` and the open flow's platform views under `$FLOW_HOME`.
A Makefile drives every step, and `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, testbench with coverage, mutants, the partition through placement with its checks and equivalence proof, early sign-off of both levels |
| `make bench`, `make mutants` | testbench runs and mutants through the sign-off command |
| `make cases` | regenerates the test cases from the reference model |
| `make te-place`, `make te-backend` | partition through placement, then to GDS and its views |
| `make chip-place`, `make chip-backend` | chip through placement, then to GDS |
| `make signoff` | both levels from the RTL to GDS, the sign-off command on each, the own checks and the floorplan checks |
| `make own-checks`, `make own-checks-bad` | the project's own checks (scan shift, clocks, flat timing, four-state reset, bench figures), and their bad inputs |
| `make pictures` | the pictures in doc/images |

`.ci/run` calls `make ci`, which takes about four minutes.

## Documents

- [Specification](doc/specification.rst): the plan with its floorplan, clocking and derived sizes.
- [Interface](doc/interface.rst): pins, protocols, records, registers, resets and the outcome where requests meet.
- [Integration notes](doc/integration.rst): the ports of every unit and wrapper.
- [Design review](doc/design_review.rst): the findings, their fixes and the test or run that covers each.
