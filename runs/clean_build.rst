Clean build
===========

The design is signed off on one clean build: a fresh clone of the repository with ``build/`` a link to an empty folder, and one unattended ``make -k signoff SIGNOFF_OPTIONS=--release``, which synthesizes both levels, takes them to GDS, runs the whole sign-off of the lane and of the top as release runs, and then the project's checks. A release run is a whole run in which no item may be open. Three such builds were made for release 1.0. The first two failed, each fault was fixed at its cause, and the third passed at every level. The fourth, of release 1.1, passed at the first attempt, and so did the fifth, of release 1.2, whose ``make signoff`` also applies ECO 1 to the top and signs off the ECO's configuration as a third release run. The sixth, of release 2.0, builds both speed grades and signs off four configurations, and passed at the first attempt, and so did the seventh, of release 2.1, which adds the spare cells, and the eighth, of release 2.2, which applies ECO 2 to both tops and signs off six configurations. The ninth, of release 3.0, builds three products from the RTL that holds ECO 2, both grades and the 128x64 derivative, and signs off six configurations, and it too passed at the first attempt, as did the tenth, of release 3.1, with four products and eight configurations, and the eleventh, of release 3.2.

Eleventh clean build, release 3.2, commit f061de8
-------------------------------------------------

A fresh clone of commit f061de8, with ``build/`` a link to an empty folder and the locked files beside it (the testbench and the ``resets`` and ``reset_sweep_core`` cases open to change), ran ``make -k signoff SIGNOFF_OPTIONS=--release`` from 15:55:44 for 139 min 16 s and ended with exit 0. ``make signoff`` laid out the four products side by side. The lanes reached their routed DEF at 15:58:34 (800 MHz), 15:59:04 (1 GHz), 15:58:38 (derivative) and 15:59:24 (compact), and the tops at 16:01:51, 16:02:57, 16:01:58 and 16:02:37. The release runs ended at 16:17:00 (``encoder_lane``), 16:34:22 (``entropy_encoder``), 16:50:08 (``encoder_lane_1ghz``), 17:12:02 (``entropy_encoder_1ghz``), 17:29:14 (``encoder_lane_128x64``), 17:44:55 (``entropy_encoder_128x64``), 18:00:52 (``encoder_lane_compact``) and 18:13:36 (``entropy_encoder_compact``), each product's project checks after its top. ``.ci/run`` ran in another clone beside the release runs from 16:48 to 17:21, so the 1 GHz top's and the derivative lane's release runs shared the machine with it, which is most of the build's 48 minutes over release 3.1's. ``make cell-counts`` (93 s), ``make handoff`` (171 s, four hand-offs) and ``make handoff-check`` (15 s) followed in the same clone, each with exit 0. Report lines:

::

   SIGNOFF PASS encoder_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS entropy_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS encoder_lane_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS entropy_encoder_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS encoder_lane_128x64: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS entropy_encoder_128x64: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS encoder_lane_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS entropy_encoder_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: 9 passed, 0 failed                                                      (each product)

The record check passed at all eight configurations. The rows of ``runs/signoff.csv`` were written by ``--record`` runs in the working build of commit 7033413, which differs from f061de8 in no file that a sign-off run reads but ``runs/signoff.csv``; the lanes' rows came out unchanged and the tops' rows are new.

.. list-table:: Routed DEFs of the eleventh clean build (SHA-256)
   :header-rows: 1

   * - layout
     - SHA-256
     - against
   * - ``build/lane/final.def``
     - ``7c1103880aa10b2a6655b6200fb49e2a9701a42d6409f3451d4b1f4155d3edcd``
     - release 3.1 clean build: equal
   * - ``build/top/final.def``
     - ``5c03fdc2b672b736ab4330bdad973c07fcc744f4cdb1579c55f7d9ac4ea7d2d9``
     - working build of commit 7033413: equal
   * - ``build/lane_1ghz/final.def``
     - ``6743c636f6a10e632d6f231a4a6fd2cfdcb4ee4beb2c6b55c1a43bd06efd1c53``
     - release 3.1 clean build: equal
   * - ``build/top_1ghz/final.def``
     - ``ebd44572a31f291ab90e9d0926958fbb44f8eaec4bb8465482430d9324e430be``
     - working build of commit 7033413: equal
   * - ``build/lane_128x64/final.def``
     - ``f7d998cfe7ff3671eb8986525e70e6ae5a228d93e0dfef9a83bff275b8785d10``
     - release 3.1 clean build: equal
   * - ``build/top_128x64/final.def``
     - ``5c2c80ef099fd56d478efb7576952f74c0ef4c62223200a4ea4619ef20d382e7``
     - working build of commit 7033413: equal
   * - ``build/lane_compact/final.def``
     - ``26cbc0be101b9fea8e8a34f05750ed0639700488a9c5d5b413c5e7bd99b23500``
     - release 3.1 clean build: equal
   * - ``build/top_compact/final.def``
     - ``7c292458946125fe03a9eae9ccc927be1db00c670f116cdb339d0c1f0a30561d``
     - working build of commit 7033413: equal

The four lanes equal those of release 3.1 byte for byte. The four tops are new in this release and equal the working build's.

.. list-table:: Release runs of the eleventh clean build
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - hold at FF (ps)
     - IR drop
     - power at TT (mW)
   * - ``encoder_lane``
     - +84.7
     - +8.1
     - 0.26%
     - 26.97
   * - ``entropy_encoder``
     - +158.6
     - +11.1
     - 1.27%
     - 173.44
   * - ``encoder_lane_1ghz``
     - +68.4
     - +8.1
     - 0.33%
     - 33.65
   * - ``entropy_encoder_1ghz``
     - +91.6
     - +11.0
     - 1.59%
     - 214.84
   * - ``encoder_lane_128x64``
     - +82.9
     - +7.7
     - 0.26%
     - 27.05
   * - ``entropy_encoder_128x64``
     - +107.6
     - +11.6
     - 1.27%
     - 173.80
   * - ``encoder_lane_compact``
     - +94.0
     - +7.9
     - 0.25%
     - 27.00
   * - ``entropy_encoder_compact``
     - +90.2
     - +11.0
     - 1.29%
     - 172.90

The lanes' figures are those of release 3.1. The tops' flat checks gave +84.5, +67.8, +82.9 and +88.9 ps of setup at SS across both levels (800 MHz, 1 GHz, derivative, compact), and hold +8.0, +8.1, +7.7 and +8.0 ps at FF. ``.ci/run`` with an empty HOME in a fresh clone of commit f061de8 passed 49 steps in 33 min 3 s (1,983 s), beside this build's release runs. After the build, ``.ci/run`` in a fresh clone of commit b1ee0f6 (the records of this build, the same code), alone on the machine, passed 49 steps in 20 min 19 s (1,219 s), against 17 min 47 s for release 3.1. Which steps took the extra time was not measured. Not run in this build: the sizing-only repair trial and the bench runs on the RTL before the repair (working build and scratch copies, :doc:`egress_core_reset`), and the placed check's second make (:doc:`placed_check_repeat`).

Tenth clean build, release 3.1, commit 9ae450c
----------------------------------------------

A fresh clone of commit 9ae450c, with ``build/`` a link to an empty folder and the locked files beside it (now with the limits of the compact product's two configurations), ran ``make -k signoff SIGNOFF_OPTIONS=--release`` from 05:23:11 for 91 min 27 s and ended with exit 0. ``make signoff`` laid out the four products side by side. The lanes reached their routed DEF at 05:25:29 (800 MHz), 05:25:46 (1 GHz), 05:25:34 (derivative) and 05:26:02 (compact), and the tops at 05:27:50, 05:28:40, 05:27:57 and 05:28:29. The release runs ended at 05:37:57 (``encoder_lane``), 05:49:33 (``entropy_encoder``), 05:58:25 (``encoder_lane_1ghz``), 06:09:30 (``entropy_encoder_1ghz``), 06:19:29 (``encoder_lane_128x64``), 06:31:10 (``entropy_encoder_128x64``), 06:43:00 (``encoder_lane_compact``) and 06:53:28 (``entropy_encoder_compact``), each product's project checks after its top. ``make cell-counts`` (87 s), ``make handoff`` (141 s, four hand-offs) and ``make handoff-check`` (10 s) followed in the same clone, each with exit 0. Report lines:

::

   SIGNOFF PASS encoder_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS entropy_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS encoder_lane_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS entropy_encoder_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS encoder_lane_128x64: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS entropy_encoder_128x64: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS encoder_lane_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS entropy_encoder_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: 9 passed, 0 failed                                                      (each product)
   flat timing: slow corner meets setup (93.3 ps) and hold (29.7 ps)               (compact)
   flat timing: fast corner meets setup (203.0 ps) and hold (8.0 ps)               (compact)
   entropy_encoder: 136 of 136 chains shift their pattern, 342 to 418 flops, 56134 in all   (compact)
   bump_grid: 8 x 6 bumps over 333.072 x 226.8 um, 24 VDD and 24 VSS, 180 and 153 points, equal to signoff/entropy_encoder_compact.bumps.toml
   bump_grid: 9 x 6 bumps over 356.4 x 240.84 um, 27 VDD and 27 VSS, 180 and 198 points, equal to signoff/entropy_encoder.bumps.toml   (three products)
   check_macros: the compact block holds its memory set
   handoff: 76 files in build/handoff_compact/manifest.tsv, each from the database that its level's passing sign-off judged

The project's checks are nine for each product from this release: ``check-bumps`` joins the eight of release 3.0. The record check passed at all eight configurations. The compact product's rows were written by ``--record`` runs in the working build of commit e9016fa, which differs from 9ae450c in no file that a sign-off run reads but ``runs/signoff.csv``, to which those runs added the rows, and ``signoff/pending``, to which the compact lane's open clock skew was added. The three products of release 3.0 kept their rows.

.. list-table:: Routed DEFs of the tenth clean build (SHA-256)
   :header-rows: 1

   * - layout
     - SHA-256
     - against
   * - ``build/lane/final.def``
     - ``7c1103880aa10b2a6655b6200fb49e2a9701a42d6409f3451d4b1f4155d3edcd``
     - release 3.0 clean build: equal
   * - ``build/top/final.def``
     - ``379962624ef2205cca4341459f044028940e51db6808dd00b3e8b5f2912b63dc``
     - release 3.0 clean build: equal
   * - ``build/lane_1ghz/final.def``
     - ``6743c636f6a10e632d6f231a4a6fd2cfdcb4ee4beb2c6b55c1a43bd06efd1c53``
     - release 3.0 clean build: equal
   * - ``build/top_1ghz/final.def``
     - ``db7b6771dba277c2de30f22f47f283c007964701cc51eec6f3e1b47bd5a2f20c``
     - release 3.0 clean build: equal
   * - ``build/lane_128x64/final.def``
     - ``f7d998cfe7ff3671eb8986525e70e6ae5a228d93e0dfef9a83bff275b8785d10``
     - release 3.0 clean build: equal
   * - ``build/top_128x64/final.def``
     - ``c1c38b11baf4eaf3b9a660a5e53c96d3a8d003f056954dfa9c82c0c8ac318482``
     - release 3.0 clean build: equal
   * - ``build/lane_compact/final.def``
     - ``26cbc0be101b9fea8e8a34f05750ed0639700488a9c5d5b413c5e7bd99b23500``
     - working build of commit e9016fa: equal
   * - ``build/top_compact/final.def``
     - ``6dd01cfcaedbf1efaab48f4d67a95d619c87c6277b23e1cf135e060817d006e1``
     - working build of commit e9016fa: equal

The six DEFs of the three products of release 3.0 equal those of the ninth clean build (commit 02bb6bd) byte for byte, and so do their three census tables. The compact product's two DEFs and its census table equal the working build's.

.. list-table:: Release runs of the tenth clean build
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - hold at FF (ps)
     - IR drop
     - power at TT (mW)
   * - ``encoder_lane``
     - +84.7
     - +8.1
     - 0.26%
     - 26.97
   * - ``entropy_encoder``
     - +88.3
     - +10.7
     - 1.27%
     - 173.06
   * - ``encoder_lane_1ghz``
     - +68.4
     - +8.1
     - 0.33%
     - 33.65
   * - ``entropy_encoder_1ghz``
     - +74.2
     - +11.1
     - 1.59%
     - 214.61
   * - ``encoder_lane_128x64``
     - +82.9
     - +7.7
     - 0.26%
     - 27.05
   * - ``entropy_encoder_128x64``
     - +121.9
     - +10.5
     - 1.27%
     - 173.94
   * - ``encoder_lane_compact``
     - +94.0
     - +7.9
     - 0.25%
     - 27.00
   * - ``entropy_encoder_compact``
     - +127.4
     - +11.2
     - 1.29%
     - 172.98

The flat checks of the three products of release 3.0 gave the figures of the ninth clean build, and the lanes' skew against the top's registers was +0.9 to +14.2 ps in the compact product. After the build, ``.ci/run`` with an empty HOME in a fresh clone of commit 4be6bf1, alone on the machine, passed 49 steps in 17 min 47 s (1,067 s), the compact lane's seven among them (design files, synthesis, placement, the floorplan check, the region check's fault run, equivalence of the placed lane and early sign-off). Not run in this build: the route trials and the centred arrangement of the compact lane (working build, :doc:`lane_compact_floorplan`), and the placed top's drop run (:doc:`compact_closure`).

Ninth clean build, release 3.0, commit 02bb6bd
----------------------------------------------

A fresh clone of commit 02bb6bd, with ``build/`` a link to an empty folder and the locked files beside it (the testbench and cases of ECO 2, and the limits of the derivative's two configurations), ran ``make -k signoff SIGNOFF_OPTIONS=--release`` from 00:38:20 for 79 min 44 s and ended with exit 0. ``make signoff`` laid out the three products side by side. The lanes reached their routed DEF at 00:40:22 (800 MHz), 00:40:43 (1 GHz) and 00:40:27 (derivative), and the tops at 00:42:53, 00:43:45 and 00:42:58. The release runs ended at 00:53:33 (``encoder_lane``), 01:06:25 (``entropy_encoder``), 01:16:58 (``encoder_lane_1ghz``), 01:29:53 (``entropy_encoder_1ghz``), 01:41:44 (``encoder_lane_128x64``) and 01:55:05 (``entropy_encoder_128x64``), each product's project checks after its top. ``make cell-counts`` (78 s), ``make handoff`` (117 s, three hand-offs) and ``make handoff-check`` (9 s) followed in the same clone, each with exit 0. Report lines:

::

   SIGNOFF PASS encoder_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS entropy_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS encoder_lane_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS entropy_encoder_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS encoder_lane_128x64: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS entropy_encoder_128x64: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  faults       2 of 2 items passed, 66 s                                     (encoder_lane_128x64)
   checks: 8 passed, 0 failed                                                      (each product)
   flat timing: slow corner meets setup (84.5 ps) and hold (29.5 ps)               (800 MHz)
   flat timing: fast corner meets setup (195.3 ps) and hold (8.0 ps)               (800 MHz)
   flat timing: slow corner meets setup (67.8 ps) and hold (24.7 ps)               (1 GHz)
   flat timing: fast corner meets setup (199.4 ps) and hold (8.1 ps)               (1 GHz)
   flat timing: slow corner meets setup (82.9 ps) and hold (27.0 ps)               (derivative)
   flat timing: fast corner meets setup (201.6 ps) and hold (7.7 ps)               (derivative)
   entropy_encoder: 136 of 136 chains shift their pattern, 342 to 418 flops, 56146 in all   (derivative)
   128x64: fakeram7_128x64 24 in the block (6 lanes), 24 expected                  (derivative)
   handoff: 76 files in build/handoff_128x64/manifest.tsv, each from the database that its level's passing sign-off judged

The record check passed at all six configurations. Its rows were written by ``--record`` runs in the working build of release 3.0 on the sources of commits e70db69 to ce9425d, which differ from 02bb6bd in no file that a sign-off run reads but the records themselves. The derivative top's recording run followed the port fix of ce9425d, and the tops of the two grades came out of that fix byte for byte as before. All six routed DEFs equal the working build's byte for byte, and so do the three products' census tables. The derivative lane's fault runs (the half select unregistered and swapped) each failed the bench, as they must.

.. list-table:: Release runs of the ninth clean build
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - hold at FF (ps)
     - IR drop
     - power at TT (mW)
   * - ``encoder_lane``
     - +84.7
     - +8.1
     - 0.26%
     - 26.97
   * - ``entropy_encoder``
     - +88.3
     - +10.7
     - 1.27%
     - 173.06
   * - ``encoder_lane_1ghz``
     - +68.4
     - +8.1
     - 0.33%
     - 33.65
   * - ``entropy_encoder_1ghz``
     - +74.2
     - +11.1
     - 1.59%
     - 214.61
   * - ``encoder_lane_128x64``
     - +82.9
     - +7.7
     - 0.26%
     - 27.05
   * - ``entropy_encoder_128x64``
     - +121.9
     - +10.5
     - 1.27%
     - 173.94

The lanes' skew against the top's registers was +4.9 to +17.3 ps (800 MHz), -0.5 to +14.9 ps (1 GHz) and -2.8 to +9.4 ps (derivative). Not run here: CI, which ran on its own in a fresh clone (README), and the route trials of the derivative's lane, whose record names its own runs.

Eighth clean build, release 2.2, commit 2328db9
-----------------------------------------------

A fresh clone of commit 2328db9, with ``build/`` a link to an empty folder and the locked files beside it (unchanged since release 2.1), ran ``make -k signoff SIGNOFF_OPTIONS=--release`` from 16:16:40 for 91 min 1 s and ended with exit 0. ``make signoff`` first made ECO 2's patched copy, then laid out both grades side by side. The lanes reached their routed DEF at 16:19:47 (800 MHz) and 16:20:42 (1 GHz), the 2.1 tops at 16:22:19 and 16:23:59, and the ECO stage wrote the ECO tops at 16:22:45 and 16:24:24. The release runs ended at 16:37:16 (``encoder_lane``), 16:51:29 (``entropy_encoder``), 17:07:29 (``entropy_encoder_eco2``), 17:18:32 (``encoder_lane_1ghz``), 17:31:40 (``entropy_encoder_1ghz``) and 17:46:26 (``entropy_encoder_1ghz_eco2``), each grade's project checks after its 2.1 top and again after its ECO top. ``make cell-counts`` (55 s), ``make handoff`` (174 s, four hand-offs) and ``make handoff-check`` (12 s) followed in the same clone, each with exit 0. Report lines:

::

   SIGNOFF PASS encoder_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS entropy_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS entropy_encoder_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS encoder_lane_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS entropy_encoder_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS entropy_encoder_1ghz_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   checks: 8 passed, 0 failed                                  (each grade, on the 2.1 top and on the ECO top)
   entropy_encoder: 136 of 136 chains shift their pattern, 342 to 418 flops, 56134 in all   (each ECO top)
   spares: 3 of 336 spare cells used by the ECO, 333 left                                   (each ECO top)
   spares: cluster 18: and inv_0 nand_0 used, 11 of 14 left                                 (each ECO top)
   flat timing: fast corner meets setup (214.8 ps) and hold (7.5 ps)                       (800 MHz, ECO top)
   flat timing: fast corner meets setup (183.5 ps) and hold (7.6 ps)                       (1 GHz, ECO top)
   handoff: 76 files in build/handoff_eco2/manifest.tsv, each from the database that its level's passing sign-off judged
   handoff: 76 files in build/handoff_1ghz_eco2/manifest.tsv, each from the database that its level's passing sign-off judged
   handoff: 76 files of the manifest checked, 0 changed                                     (each of the four hand-offs)

The record check passed at all six configurations. The rows of the two ECO configurations were written by ``--record`` runs in the working build, the 1 GHz run on the sources of commit 83a2413 and the 800 MHz run on those of 90eec56, which differ from 2328db9 in no file that a sign-off run reads but for the ECO copy's ``tb/README.rst``; the other four rows are release 2.1's. The ECO runs' frozen check found 0 changes of base layers, ports, pins, pin order and outline, no cell added, removed, moved or resized, and 17 (800 MHz) and 40 (1 GHz) nets rerouted. All six routed DEFs equal the working build's byte for byte (the ECO tops ``06554d9e47b81b11...`` and ``f289719ed0613fc7...``), and the four DEFs of release 2.1 are those of the seventh clean build.

.. list-table:: Release runs of the ECO tops in the eighth clean build
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - hold at FF (ps)
     - IR drop
     - power at TT (mW)
     - nets rerouted
   * - ``entropy_encoder_eco2``
     - +126.1
     - +11.4
     - 1.27% (of 1.5%)
     - 173.22, the block
     - 17
   * - ``entropy_encoder_1ghz_eco2``
     - +90.4
     - +11.3
     - 1.58% (of 2.0%)
     - 214.46, the block
     - 40

The four release runs of release 2.1 gave the figures of the seventh clean build below, and the census the same counts. ``.ci/run`` with an empty HOME in a fresh clone of commit e6a9e56, alone on the machine, passed 34 steps in 17 min 46 s. The hand-off of each grade's ECO top differs from that of its 2.1 top in the top's 11 files (GDS, the netlist and the one with supply pins, three Liberty views, three SPEF files and two SDC files) and in the six lists of the macro set, which name the hand-off's own folder; the top's abstract and every file of the lane are equal.

Seventh clean build, release 2.1, commit 2b7887c
------------------------------------------------

A fresh clone of commit 2b7887c, with ``build/`` a link to an empty folder and the locked files of release 2.1 beside it, ran ``make -k signoff SIGNOFF_OPTIONS=--release`` from 09:24:36 for 47 min 18 s and ended with exit 0. The lanes reached GDS at 09:27:08 (800 MHz) and 09:27:56 (1 GHz), the tops at 09:29:30 and 09:30:57. The release runs then ended at 09:39:33 (``encoder_lane``), 09:50:43 (``entropy_encoder``), 09:59:24 (``encoder_lane_1ghz``) and 10:10:57 (``entropy_encoder_1ghz``), each grade's project checks after its top. ``make cell-counts`` (40 s), ``make handoff`` (75 s) and ``make handoff-check`` (5 s) followed in the same clone, each with exit 0. ``signoff/pending`` held the 800 MHz lane's skew row with its 2.1 figure. During the build the working build's checks and census ran beside it on the same machine, at their own pinned thread counts. Report lines:

::

   SIGNOFF PASS encoder_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS entropy_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS encoder_lane_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS entropy_encoder_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: slow corner meets setup (30.2 ps) and hold (30.2 ps)                  (800 MHz)
   flat timing: fast corner meets setup (214.8 ps) and hold (7.5 ps)                  (800 MHz)
   core_clk skew from the top's registers to u_lane5: +21.8 ps                        (800 MHz, widest)
   checks: 8 passed, 0 failed                                                         (800 MHz)
   flat timing: slow corner meets setup (57.9 ps) and hold (25.5 ps)                  (1 GHz)
   flat timing: fast corner meets setup (183.5 ps) and hold (7.6 ps)                  (1 GHz)
   lane, grade 1ghz: 24092 cells in build/signoff/encoder_lane_1ghz/layout/final.v, SLVT 1532 (6.4%, limit 25%), LVT 2953, RVT 19607
   top, grade 1ghz: 20210 cells in build/signoff/entropy_encoder_1ghz/layout/final.v, SLVT 243 (1.2%, limit 25%), LVT 1243, RVT 18724
   core_clk skew from the top's registers to u_lane5: +20.2 ps                        (1 GHz, widest)
   checks: 8 passed, 0 failed                                                         (1 GHz)
   cell census: block routed 163,855 cells without memories, taps and fill             (800 MHz)
   cell census: block routed 164,762 cells without memories, taps and fill             (1 GHz)
   handoff: 76 files of the manifest checked, 0 changed                               (each grade)

The record check passed at all four configurations (16 or 17 figures within 2% of ``runs/signoff.csv``). The rows of ``runs/signoff.csv`` were written by sign-off with ``--record`` in the working build for each of the four configurations (commit 2b7887c), and the clean build's four routed DEFs equal the working build's byte for byte (SHA-256 ``8b0c99c6de78779d...`` for the 800 MHz lane, ``7ebd96bef558f642...`` for its top, ``c0978b8ae0a4e1c3...`` and ``d5d8b51a3f1117dc...`` for the 1 GHz lane and top). The 800 MHz lane is no longer release 1.1's lane. The floorplan check of each grade's project checks found the spare clusters whole and the distance rule met on the routed levels (``runs/spare_cells.rst``).

.. list-table:: Release runs of the seventh clean build
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - hold at FF (ps)
     - IR drop, VDD and VSS
     - power at TT (mW)
   * - ``encoder_lane``
     - +30.7
     - +7.5
     - 0.171% and 0.256% (of 1.0%)
     - 26.95
   * - ``entropy_encoder``
     - +126.1
     - +11.4
     - 1.272% and 1.206% (of 1.5%)
     - 173.22, the block
   * - ``encoder_lane_1ghz``
     - +61.8
     - +7.5
     - 0.197% and 0.328% (of 0.5%)
     - 33.61
   * - ``entropy_encoder_1ghz``
     - +90.4
     - +11.3
     - 1.585% and 1.501% (of 2.0%)
     - 214.46, the block

The census of the clean build gives 163,855 routed cells, 2,016 of them spares, and 5,155 hold cells for the 800 MHz block, and 164,762 routed cells and 4,839 hold cells at 1 GHz, each level's synthesis stamp with its grade's period (``runs/cell_census.rst``). The hand-off netlists of both grades hold the spare cells.

The lock check of release 2.0 was not run beside the present lock; its locked files were compared with the present ones file by file and are equal, so the README's instruction to build 2.0 from its tag beside the present lock rests on that comparison.

Sixth clean build, release 2.0, commit 12ae124
----------------------------------------------

A fresh clone of commit 12ae124, with ``build/`` a link to an empty folder and the locked files of release 2.0 beside it, ran ``make -k signoff SIGNOFF_OPTIONS=--release`` from 03:11:09 to 04:01:56, 50 min 47 s, and ended with exit 0. ``make signoff`` first laid out both grades side by side: the lanes reached GDS at 03:13:12 (800 MHz) and 03:13:35 (1 GHz), the tops at 03:15:40 and 03:16:18. The release runs then ended at 03:24:51 (``encoder_lane``), 03:38:30 (``entropy_encoder``), 03:48:33 (``encoder_lane_1ghz``) and 04:00:52 (``entropy_encoder_1ghz``), each grade's project checks after its top. ``make handoff`` (85 s) and ``make handoff-check`` followed in the same clone, each with exit 0. ``signoff/pending`` held the 800 MHz lane's skew row, as in 1.1. Report lines:

::

   SIGNOFF PASS encoder_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS entropy_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS encoder_lane_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS entropy_encoder_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: slow corner meets setup (54.2 ps) and hold (29.9 ps)                  (800 MHz)
   flat timing: fast corner meets setup (213.7 ps) and hold (7.6 ps)                  (800 MHz)
   core_clk skew from the top's registers to u_lane3: +13.5 ps                        (800 MHz, widest)
   checks: 8 passed, 0 failed                                                         (800 MHz)
   flat timing: slow corner meets setup (51.8 ps) and hold (17.5 ps)                  (1 GHz)
   flat timing: fast corner meets setup (200.0 ps) and hold (7.8 ps)                  (1 GHz)
   lane, grade 1ghz: 23852 cells in build/signoff/encoder_lane_1ghz/layout/final.v, SLVT 1865 (7.8%, limit 25%), LVT 3486, RVT 18501
   top, grade 1ghz: 20277 cells in build/signoff/entropy_encoder_1ghz/layout/final.v, SLVT 395 (1.9%, limit 25%), LVT 919, RVT 18963
   core_clk skew from the top's registers to u_lane5: +15.5 ps                        (1 GHz, widest)
   checks: 8 passed, 0 failed                                                         (1 GHz)
   handoff: 76 files of the manifest checked, 0 changed                               (each grade)

The record check passed at all four configurations (16 or 17 figures within 2% of ``runs/signoff.csv``), and every figure equals that of the working build to the last digit given. The rows of ``runs/signoff.csv`` were written by sign-off with ``--record`` in the working build for each of the four configurations, on layouts that equal the clean build's DEF for DEF; the run of ``encoder_lane`` wrote the figures of release 1.1 again and left the file unchanged. The 800 MHz lane's DEF has the SHA-256 ``e8727a558e9c7957...``, the same as the lane of the fifth clean build, so the 800 MHz lane of release 2.0 is release 1.1's lane. The 800 MHz top differs from 1.1's, because its RTL holds the acknowledgement's table bits; it is laid out with the flow of 1.1.

.. list-table:: Release runs of the sixth clean build
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - hold at FF (ps)
     - IR drop, VDD and VSS
     - power at TT (mW)
   * - ``encoder_lane``
     - +55.1
     - +7.6
     - 0.195% and 0.320% (of 1.0%)
     - 26.94
   * - ``entropy_encoder``
     - +90.1
     - +11.1
     - 1.272% and 1.205% (of 1.5%)
     - 172.90, the block
   * - ``encoder_lane_1ghz``
     - +52.9
     - +7.8
     - 0.207% and 0.347% (of 0.5%)
     - 33.59
   * - ``entropy_encoder_1ghz``
     - +104.2
     - +10.8
     - 1.583% and 1.500% (of 2.0%)
     - 213.92, the block

The census at 12ae124 stopped at the 1 GHz top's scan links: the scan order's trace, which the census shares with the flow, met a clock inverter (``CKINVDC``) that setup repair had put on a scan link, and knew only buffers and inverters. Commit d9ac303 lets that trace pass clock inverters. The flow's own ordering runs before setup repair, and both grades laid out again with it in the working build gave the same four DEFs as this clean build, byte for byte. It was pulled into the clone, and ``make cell-counts`` then ran for both grades with exit 0: the block has 159,903 routed cells and 4,870 hold cells at 800 MHz, and 163,389 routed cells and 5,556 hold cells at 1 GHz, and each level's synthesis stamp gave its grade's period (``runs/cell_census.rst``).

The lock check of release 1.2 was tried in a clone of tag ``v1.2`` with the present locked files beside it: ``lock`` failed on 16 of 35 files (the 2.0 testbench and cases and the 1 GHz limits). In a clone with no locked files beside it, ``lock`` had nothing to compare and was not applicable. Release 1.2 therefore builds from its tag without the present lock beside it, as the README says.

Fifth clean build, release 1.2, commit d3299e5
----------------------------------------------

A fresh clone of commit d3299e5, with ``build/`` a link to an empty folder, ran ``make -k signoff SIGNOFF_OPTIONS=--release`` from 23:09:55 to 23:56:47, 46 min 52 s, and ended with exit 0. ``make cell-counts`` (28 s), ``make handoff`` (51 s) and ``make handoff-check`` (3 s) followed in the same clone, each with exit 0. The lane reached GDS at 23:12:54 and its release run ended at 23:22:06, the frozen top reached GDS at 23:25:01 and its release run ended at 23:38:35, and the ECO's top reached GDS at 23:40:06 and its release run ended at 23:54:19. The project's checks then ran on the frozen top and on the ECO's top. ``signoff/pending`` held the lane's skew row, as in 1.1. Report lines:

::

   SIGNOFF PASS encoder_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS entropy_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS entropy_encoder_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   checks: 7 passed, 0 failed
   make --no-print-directory checks CHECK_FROM=signoff TOP_SIGNOFF_NAME=entropy_encoder_eco1 ...
   flat timing: slow corner meets setup (54.2 ps) and hold (32.3 ps)
   flat timing: fast corner meets setup (197.0 ps) and hold (7.6 ps)
   entropy_encoder: 136 of 136 chains shift their pattern, 342 to 424 flops, 56134 in all
   core_clk skew from the top's registers to u_lane1: -10.6 ps
   core_clk skew from the top's registers to u_lane5: +4.6 ps
   check_targets: every level meets its cell and clock targets
   checks: 7 passed, 0 failed
   handoff: 76 files in build/handoff/manifest.tsv, each from the database that its level's passing sign-off judged
   handoff load: entropy_encoder npu_ready from core_clk 672.8, 481.2, 371.3 ps at slow, typical, fast

The record check passed at all three levels (16, 17 and 17 figures within 2%), and each figure equals that of the working build to the last digit given (the ECO's setup 0.11805 ns, hold 0.011066 ns, power 173.22 mW, wire 642,615 um). The frozen top's figures equal those of the 1.1 clean build, so make builds release 1.1 unchanged. The ECO's frozen check found no change of ports, pins, pin order or outline, and 220 cells added, 20 removed, none resized or moved.

The census at d3299e5 did not count the ECO's top. ``git pull`` brought commit 8531239 into the clone, which adds the ECO's top to ``scripts/census.mk`` and two kinds to the census rules and changes no input of a layout or sign-off target, and ``make cell-counts`` ran again (33 s, exit 0). Its table of the ECO's top equals that of the working build. The ECO's top holds 19,468 cells without lanes, taps and fill, 1,796 of them hold cells, so the block comes to 160,240 routed cells and 5,144 hold cells. The three hold cells more than in 1.1 sit on scan links between start flops, not on the ECO's own links.

.. list-table:: Release 1.2 against release 1.1, clean builds
   :header-rows: 1

   * - figure
     - 1.1, 1b16b38
     - 1.2, d3299e5
   * - top setup at SS, hold at FF
     - +118.1 ps, +11.1 ps
     - +118.1 ps, +11.1 ps (``entropy_encoder_eco1``)
   * - flat setup at SS, hold at FF
     - +54.2 ps, +7.6 ps
     - +54.2 ps, +7.6 ps
   * - lanes' registers against the top's
     - -9.7 to +5.8 ps
     - -10.6 to +4.6 ps
   * - mean clock latency at SS, top ``core_clk``
     - 459.5 ps
     - 461.2 ps
   * - top ``core_clk`` scan chains
     - 377 to 385 flops, 4,612 flops
     - 377 to 424 flops, 4,690 flops
   * - static IR drop, top (VDD, VSS)
     - 1.27%, 1.21%
     - 1.27%, 1.21%
   * - power at TT, block
     - 173.06 mW
     - 173.22 mW
   * - registers and cells of the top (without lanes, taps and fill)
     - 5,986 and 19,268
     - 6,064 and 19,468
   * - routed cells and hold cells of the block
     - 160,040 and 5,141
     - 160,240 and 5,144
   * - coverage of the top, lines and branches
     - 99.3%, 96.3%
     - 99.3%, 96.3%
   * - mutants caught at the top, all and control
     - 90%, 95%
     - 90%, 90%

The lane is the same in both. The second control mutant that survives at the top is described in the ECO's record.

Fourth clean build, release 1.1, commit 1b16b38
-----------------------------------------------

A fresh clone of commit 1b16b38, with ``build/`` a link to an empty folder, ran ``make -k signoff SIGNOFF_OPTIONS=--release`` from 18:02:06 to 18:58:48, 56 min 42 s, and ended with exit 0; ``make cell-counts`` (42 s), ``make handoff`` (86 s) and ``make handoff-check`` (7 s) followed in the same clone, each with exit 0. ``signoff/pending`` held one row under a project key, the lane's missed skew target, a row of the project's own under which no sign-off check fails; both release runs passed with it. Report lines:

::

   SIGNOFF PASS encoder_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS entropy_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: slow corner meets setup (54.2 ps) and hold (32.3 ps)
   flat timing: fast corner meets setup (197.0 ps) and hold (7.6 ps)
   encoder_lane: 20 of 20 chains shift their pattern, 403 to 418 flops, 8345 in all
   entropy_encoder: 136 of 136 chains shift their pattern, 342 to 418 flops, 56056 in all
   core_clk skew from the top's registers to u_lane1: -9.7 ps
   core_clk skew from the top's registers to u_lane5: +5.8 ps
   check_targets: every level meets its cell and clock targets
   check_macros: 61 files, 0 failed
   xcheck: pass
   checks: 7 passed, 0 failed
   cell census: block routed 160,040 cells without memories, taps and fill, +8.9% against 147,000
   gds_merge: die (0,0;106.704,113.4), layout extent (0,0;106.704,113.4)
   gds_merge: die (0,0;356.4,240.84), layout extent (0,0;356.4,240.84)
   views: mean clock latency 269.3 ps at 8350 registers

The nine runs from a random start state passed. The lane reached GDS at 18:06:53, its release run ended at 18:27:05, the top reached GDS at 18:30:53 and its release run ended at 18:57:05. The record check passed (17 of 17 figures within 2%): ``runs/signoff.csv`` holds the figures that ``signoff run --record`` wrote from the working build, whose flow is that of commit 1b16b38, and the clean build's figures equal them to the last digit given (lane setup 0.055142 ns and hold 0.00763 ns, top 0.118052 and 0.011066 ns, top power 173.061 mW). The census of the clean build equals that of the working build line for line.

.. list-table:: Release 1.1 against release 1.0, clean builds
   :header-rows: 1

   * - figure
     - 1.0, 18e96d7
     - 1.1, 1b16b38
   * - lane setup at SS, hold at FF
     - +58.3 ps, +9.2 ps
     - +55.1 ps, +7.6 ps
   * - top setup at SS, hold at FF
     - +123.0 ps, +11.2 ps
     - +118.1 ps, +11.1 ps
   * - flat setup at SS, hold at FF
     - +51.5 ps, +9.2 ps
     - +54.2 ps, +7.6 ps
   * - lane tree skew at SS (``clock_skew_ns``)
     - 24.9 ps
     - 23.4 ps
   * - lanes' registers against the top's
     - -2.1 to +8.4 ps
     - -9.7 to +5.8 ps
   * - mean clock latency at SS, lane and top ``core_clk``
     - 239.0 and 423.1 ps
     - 257.5 and 459.5 ps
   * - static IR drop, lane (VDD, VSS)
     - 0.20%, 0.26%
     - 0.20%, 0.32%
   * - static IR drop, top (VDD, VSS)
     - 1.27%, 1.20%
     - 1.27%, 1.21%
   * - hold cells, lane, top and block
     - 3,608, 5,029 and 26,677
     - 558, 1,793 and 5,141
   * - routed cells, lane, top and block (without memories, taps and fill)
     - 26,569, 22,874 and 182,288
     - 23,462, 19,268 and 160,040
   * - clock tree buffers, lane and top
     - 700 and 353
     - 970 and 346
   * - cell area, lane and top
     - 4,913.9 and 3,750.3 um2
     - 4,756.7 and 3,494.9 um2
   * - wire, lane and top
     - 245,363 and 642,946 um
     - 245,696 and 637,200 um
   * - power at TT, lane and block
     - 26.88 and 172.75 mW
     - 26.94 and 173.06 mW
   * - die area, lane and top
     - 12,100.2 and 85,835.4 um2
     - unchanged
   * - workload throughput and cycles
     - 5.521 symbols a cycle, 17,824 cycles
     - unchanged

The lane's hold at FF fell from +9.2 to +7.6 ps, since hold repair no longer pads ends that meet the margin; it stays above the lane's 6 ps margin. The top's mean latency rose by 36 ps at SS, and each lane's clock pin took a BUFx2 (a BUFx4 in ``u_lane2``) to follow it. The lane's drop at VSS rose from 0.26% to 0.32%, within its 1.0% share.

Third clean build, commit 18e96d7
---------------------------------

The clone of commit 18e96d7 ran ``make -k signoff SIGNOFF_OPTIONS=--release`` from 09:20:24 to 10:07:18, 46 min 54 s, and ended with exit 0. Both release runs passed, and so did every step of the project's checks:

::

   SIGNOFF PASS encoder_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS entropy_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: slow corner meets setup (51.5 ps) and hold (30.7 ps)
   flat timing: fast corner meets setup (200.2 ps) and hold (9.2 ps)
   scan_shift: encoder_lane shifts every chain
   scan_shift: entropy_encoder shifts every chain
   check_floorplan: encoder_lane meets its floorplan and scan targets
   check_floorplan: entropy_encoder meets its floorplan and scan targets
   check_macros: 61 files, 0 failed
   xcheck: pass
   checks: 7 passed, 0 failed

The nine runs from a random start state (``resets``, ``reset_sweep_core`` and ``reset_sweep_fabric`` with seeds 1 to 3) all passed. Both GDS streams stay inside their die, and the top's tree stage chose a clock buffer for each lane:

::

   gds_merge: die (0,0;106.704,113.4), layout extent (0,0;106.704,113.4)
   gds_merge: die (0,0;356.4,240.84), layout extent (0,0;356.4,240.84)
   gds_blocks: layout extent (0,0;356.4,240.84), streamed with abstracts (0,0;356.4,240.84)
   views: mean clock latency 248.2 ps at 8350 registers
   lane clock: u_lane0 takes BUFx8_ASAP7_75t_R, registers +0.4 ps from the top's
   lane clock: u_lane3 takes BUFx4_ASAP7_75t_R, registers +0.0 ps from the top's
   lane clock: u_lane5 takes BUFx6f_ASAP7_75t_R, registers -3.3 ps from the top's
   core_clk skew from the top's registers to u_lane0: -2.1 ps
   core_clk skew from the top's registers to u_lane4: +8.4 ps

The equivalence check passed with a note that 20 of 25,498 compare points of the lane rest on 20,000 random cycles rather than a proof. The lane's layout is the same as in the second build, and its figures are equal to the last digit.

.. list-table:: Wall time of each step, third clean build
   :header-rows: 1

   * - step
     - lane
     - top
   * - synthesis
     - 9 s
     - 5 s
   * - floorplan to detailed placement
     - 34 s
     - 21 s
   * - clock tree
     - 77 s
     - 49 s
   * - global route
     - 69 s
     - 45 s
   * - detailed route
     - 38 s
     - 20 s
   * - ECO on the routed database
     - 17 s
     - 26 s
   * - finish and GDS
     - 40 s
     - 65 s
   * - timing views
     - 18 s
     -
   * - sign-off (release run)
     - 16 min 42 s
     - 19 min 21 s
   * - project checks
     - 1 min 51 s, both levels
     -

.. list-table:: Figures of the clean build against the level-by-level runs
   :header-rows: 1

   * - figure
     - level by level (lane 02b383a, top a69cb7a)
     - clean build (18e96d7)
   * - lane setup at SS, hold at FF
     - +78.0 ps, +10.3 ps
     - +58.3 ps, +9.2 ps
   * - top setup at SS, hold at FF
     - +111.9 ps, +13.5 ps
     - +123.0 ps, +11.2 ps
   * - flat setup at SS, hold at FF
     - +77.4 ps, +10.3 ps
     - +51.5 ps, +9.2 ps
   * - lanes' registers against the top's
     - +2.8 to +9.7 ps
     - -2.1 to +8.4 ps
   * - static IR drop, lane (VDD, VSS)
     - 0.29% (VSS)
     - 0.20%, 0.26%
   * - static IR drop, top (VDD, VSS)
     - 1.27%, 1.20%
     - 1.27%, 1.20%
   * - cells in the routed netlist, lane and top (without taps and fill)
     - 26,456 and 23,227
     - 26,569 and 22,874
   * - cell area, lane and top
     - 4,905.6 and 3,797.1 um2
     - 4,913.9 and 3,750.3 um2
   * - die area, lane and top
     - 12,100.2 and 85,835.4 um2
     - 12,100.2 and 85,835.4 um2
   * - power at TT, lane and top with its lanes
     - 26.88 and 172.85 mW
     - 26.88 and 172.75 mW
   * - workload throughput and cycles
     - 5.521 symbols a cycle, 17,824 cycles
     - 5.521 symbols a cycle, 17,824 cycles

The lane lost 20 ps of setup to the rows inside its outline, where the band between the CDF memory and the spine edge, the only way between the lane's halves, is one row lower. The top's worst setup path is the bound from ``fabric_rst_n`` to ``egress_tvalid`` in all three builds, and it moved with the top's placement, from +112.7 ps in the first build to +113.7 ps in the second and +123.0 ps in the third. After the whole runs, ``signoff run --record`` of the checks that give the recorded figures wrote the clean build's top figures to ``runs/signoff.csv``. The lane's recorded figures were already the clean build's.

First clean build, commit 471a2a2
---------------------------------

Both levels were built to GDS without a failure, and both sign-off runs passed every check of the layout, but each failed ``record``, and the top failed ``levels`` because the lane's run had failed:

::

   FAIL  record       15 of 16 items passed, 0 s
           fail wire_length_um: 2.4912e+05, recorded as 2.3871e+05 (within 4.77e+03)
   SIGNOFF FAIL encoder_lane (not signed off): 28 passed; failed: record
   FAIL  levels       0 of 1 items passed, 0 s
           fail encoder_lane: build/signoff/encoder_lane/report.json says FAIL
   FAIL  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 3704.4, recorded as 3797.1 (within 75.9)
   SIGNOFF FAIL entropy_encoder (not signed off): 28 passed; failed: levels, record

The recorded figures came from the level-by-level runs before the lane's rows moved inside its outline, and the new layouts moved the lane's wire length by 4.4% and the top's cell area by 2.4%, beyond the 2% that ``record`` allows. ``make checks`` then ran on the same build, and one of its seven steps failed:

::

   MISS top: the registers of u_lane1 are clocked +30.1 ps from the top's, beyond 30 ps
   MISS top: the registers of u_lane2 are clocked +32.6 ps from the top's, beyond 30 ps
   MISS top: the registers of u_lane5 are clocked +32.4 ps from the top's, beyond 30 ps

The top's tree reached the clock pins of the middle and east lane columns about 20 ps after those of the west column, within its 60 ps skew bound, and the same BUFx4 beside every lane's clock pin kept that difference. The lane's views now give the mean clock latency at the lane's registers (244.7 ps at SS), and the top's tree stage measures each lane against the mean arrival at the top's ``core_clk`` registers with no buffer and with each of BUFx4, BUFx6f, BUFx8 and BUFx12f, and keeps the nearest (commit eb1fdeb).

That change exposed a weakness of the lane. The tree stage of the next working build ended with the outputs ``scan_out[0]`` of five lanes at 333 to 400 ps of transition, over the kit's 320 ps. The chain on port 0 ends at the lane's far edge, so its port net crosses the whole lane, and the lane's view already gave it 260 ps before any load. Every lane output is now held to 100 ps in the lane's constraints (commit 445a2f8). The figures of both levels were recorded again by ``--record`` runs of the checks that give them, on the working build of that commit (commit 8946d19). The top's power stayed at the figure of its last whole run, since a run of the power check alone counts the lanes only from a passing whole run of the lane.

Second clean build, commit 8946d19
----------------------------------

The lane passed its release run, 29 checks passed, with its figures within the record. The top failed one item:

::

   SIGNOFF PASS encoder_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  electrical   18 of 19 items passed, 203 s
           fail port_buffers: 64 ports meet logic with no buffer or pad between: scan_out[0], scan_out[100], scan_out[102], scan_out[103], scan_out[105] and 59 more
   SIGNOFF FAIL entropy_encoder (not signed off): 29 passed; failed: electrical

The top's tree stage puts a buffer beside every port pin that meets logic, but lets a port on a register alone keep its net, and the timer marks the lane's view as sequential, so the 64 ``scan_out`` ports that a lane drives got none. In the first clean build slew repair had buffered those nets, which the lanes' stronger outputs no longer needed. A port that meets a lane now gets a port buffer too (commit 18e96d7). The check alone (``signoff run --only electrical``) passed on the working build of that commit before the third build was started. ``make checks`` on the second build passed all seven steps, with the lanes' registers 1.9 ps before to 19.7 ps after the top's.

What was not run
----------------

The builds ran no ECO stage of their own beyond the flows' scripted ECO on each routed database, since no change was asked for as an ECO. The sign-off's DRC samples windows of the die (36 of 132 at the lane), and ASAP7's LVS traces metal and vias to the cells' pins only. The memories have typical timing views only, so every path that touches them, and the power and IR drop, are estimates.
