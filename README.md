# Rockfowl-OTB

Rockfowl-OTB is the track builder of an optical TPC readout in IHP SG13G2.
It joins timestamped hits from a camera with PMT samples from a digitizer into events, finds up to eight straight tracks in each event with a Hough transform, and sends each track with its line sums for z to the DAQ.
The chip (`otb_chip`) has a pad ring, its own units and three SRAMs, and places the hardened partition `track_engine` (four vote lanes, four vote banks) four times.
The core clock is 117.5 MHz (8.51 ns) at the slow corner (1.08 V, 125 C).

![otb_chip after its first route](doc/images/otb_chip_routed.png)

The picture is the routed chip of run chip-route-1: the pad ring, the four partitions north of the south band with the spine and its clock trunk between their columns, and the SRAM row along the south core edge.
The placed chip and the routed partition are in [doc/images](doc/images).

## Status

The partition is signed off (SIGNOFF PASS, run te-signoff-1). The chip has reached GDS once and is not signed off.
Every figure below names its run. The runs, their commits and their reports are in [runs/](runs/README.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| cycles per hit | 8.0 at most | 8.0 | testbench workload, bench-2 | met |
| partition wake | 4 cycles at most | 4 (WAKE_MAX) | testbench stop_restart, bench-2 | met |
| stop-restart | 40 stops, 5 per clock and partition, 50,000 cycles, no loss | 48 stops, 8 each, 35,910 cycles, every word compared | testbench stop_restart, bench-2 | met |
| partition setup and hold, 8.51 ns | slack 0 or more at slow and fast | +0.271 ns, +0.074 ns | te-signoff-1 | met |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | te-signoff-1 | met |
| partition static drop | 1.5% | 0.035% | te-signoff-1 | met |
| chip setup and hold, both modes | slack 0 or more at slow and fast | +0.406 ns, +0.068 ns | chip-route-1 | met |
| core_clk insertion to partition registers and macros | 5.9 ns | 4.51 ns | chip-route-1 | met |
| core_clk skew, within a partition and across the domain | 0.6 ns, 0.8 ns | 0.113 ns (te-route-3), 0.38 ns | chip-route-1 | met |
| cam_clk insertion, skew | 3.5 ns, 0.5 ns | 2.44 ns, 0.10 ns | chip-route-1 | met |
| pmt_clk insertion, skew | 3.5 ns, 0.5 ns | 3.38 ns, 1.16 ns | chip-route-1 | open |
| utilization | 52% at both levels | partition 52.7%, chip's own region 27.5% | te-place-2, chip-place-2 | open (chip) |
| channels between partitions | 40 um at most | 22.68 um | chip-place-2 | met |
| die | square | 3755 um x 3755 um | chip-place-2 | met |
| chip static drop | 1.5% | not measured | | open |
| chip sign-off | SIGNOFF PASS | not passed: clock port skew in shift, metal and Activ density | chip-route-1 | open |

Closed: the specification, the reference model and its cases, the RTL at full size, the testbench with every run passing on the RTL from 200 random start states and from all ones, the constraints of both levels and modes, both levels through placement (the chip's output link met its budget only once its forwarded clock was balanced at the clock tree), and the partition signed off.
Open at the chip: metal and Activ fill, the pmt_clk and shift-mode port skews, the scan chains (falling-edge registers inside them), the own-region utilization, IR drop and a whole sign-off run that passes.
The open items and their figures are listed in [signoff/pending](signoff/pending). The RTL is not frozen yet.

## Using it

The project needs the sign-off command `signoff` (1.6d), which is the only judge of sign-off, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with IHP SG13G2 under `$PDK_ROOT` and the open flow's platform views under `$FLOW_HOME`.
A Makefile drives every step, and `build/` holds every result.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, testbench, mutants, the partition through placement with its checks and equivalence proof, early sign-off of both levels |
| `make bench`, `make mutants` | testbench runs and mutants through the sign-off command |
| `make cases` | regenerates the test cases from the reference model |
| `make te-place`, `make te-backend` | partition through placement, then to GDS and its views |
| `make chip-place`, `make chip-backend` | chip through placement, then to GDS |
| `make own-checks`, `make own-checks-bad` | the project's own checks (scan shift, clocks, flat timing, four-state reset, bench figures), and their bad inputs |
| `make pictures` | the pictures in doc/images |

`.ci/run` calls `make ci`, which takes about five minutes.

## Documents

- [Specification](doc/specification.rst): the plan with its floorplan, clocking and derived sizes.
- [Interface](doc/interface.rst): pins, protocols, records, registers, resets and the outcome where requests meet.
- [Integration notes](doc/integration.rst): the ports of every unit and wrapper.
- [Design review](doc/design_review.rst): the findings, their fixes and the test or run that covers each.
