Hand-off views
==============

Release 3.0. In the clean build of commit 02bb6bd (``runs/clean_build.rst``), ``make handoff`` took 117 s for the three products and ``make handoff-check`` 9 s, each with exit 0 at the first attempt, after the release runs of all six configurations had passed in the same clone. Each product's hand-off, in ``build/handoff/``, ``build/handoff_1ghz/`` and ``build/handoff_128x64/``, holds the same 76 files as before. The derivative's macro set is the same set of memories, and its netlists name ``fakeram7_128x64`` where the grades' name ``fakeram7_256x32``.

::

   ok   sources: 24 files read, each committed and unchanged                          (each product)
   handoff: 76 files in build/handoff/manifest.tsv, each from the database that its level's passing sign-off judged
   handoff: 76 files in build/handoff_1ghz/manifest.tsv, each from the database that its level's passing sign-off judged
   handoff: 76 files in build/handoff_128x64/manifest.tsv, each from the database that its level's passing sign-off judged
   handoff: 76 files of the manifest checked, 0 changed                               (each product)
   handoff load: entropy_encoder npu_ready from core_clk 610.3, 439.4, 342.1 ps at slow, typical, fast     (800 MHz)
   handoff load: entropy_encoder npu_ready from core_clk 617.4, 446.1, 349.3 ps at slow, typical, fast     (1 GHz)
   handoff load: entropy_encoder npu_ready from core_clk 621.5, 446.5, 346.8 ps at slow, typical, fast     (derivative)

Release 2.2. In the clean build of commit 2328db9 (``runs/clean_build.rst``), ``make handoff`` took 174 s for four hand-offs and ``make handoff-check`` 12 s, each with exit 0 at the first attempt, after the release runs of all six configurations had passed in the same clone. Beside the 2.1 hand-off of each grade, which is unchanged, the grade's lane and its ECO top go to ``build/handoff_eco2`` (800 MHz) and ``build/handoff_1ghz_eco2``, by the same targets with the ECO top's database, configuration and sign-off folder, and the ECO's make include, patches, design file and stage scripts held to the commit with the other sources (30 files against 24). Each holds the same 76 files. Against the 2.1 hand-off of its grade, the top's GDS, both netlists, three Liberty views, three SPEF files and two SDC files differ, and the six lists of the macro set, which name the hand-off's own folder; the top's abstract and every file of the lane are equal, and the load check gives the same arcs to the tenth of a picosecond. The handed-over netlist holds ``spare_18_and``, ``spare_18_nand_0`` and ``spare_18_inv_0`` on the ECO's nets. Lines of the two targets::

   ok   sources: 30 files read, each committed and unchanged                          (each ECO hand-off)
   handoff: 76 files in build/handoff_eco2/manifest.tsv, each from the database that its level's passing sign-off judged
   handoff: 76 files in build/handoff_1ghz_eco2/manifest.tsv, each from the database that its level's passing sign-off judged
   handoff: 76 files of the manifest checked, 0 changed                               (each of the four hand-offs)
   handoff load: entropy_encoder npu_ready from core_clk 600.5, 434.7, 341.1 ps at slow, typical, fast     (800 MHz, 2.1 and 2.2)
   handoff load: entropy_encoder npu_ready from core_clk 656.0, 470.4, 365.4 ps at slow, typical, fast     (1 GHz, 2.1 and 2.2)

Release 2.1. In the clean build of commit 2b7887c (``runs/clean_build.rst``), ``make handoff`` took 75 s for both grades and ``make handoff-check`` 5 s, each with exit 0 at the first attempt, after the release runs of all four configurations had passed in the same clone. The hand-off of each grade holds the same 76 files as in release 2.0, and its netlists hold the spare cells of the lane and the top (``spare_NN_PART``, on their tie nets ``spare_NN_low``), which the integration notes list by cluster. Lines of the two targets::

   ok   sources: 24 files read, each committed and unchanged                          (each grade)
   handoff: 76 files in build/handoff/manifest.tsv, each from the database that its level's passing sign-off judged
   handoff: 76 files in build/handoff_1ghz/manifest.tsv, each from the database that its level's passing sign-off judged
   handoff: 76 files of the manifest checked, 0 changed                               (each grade)
   handoff load: entropy_encoder npu_ready from core_clk 600.5, 434.7, 341.1 ps at slow, typical, fast     (800 MHz)
   handoff load: entropy_encoder egress_tvalid from fabric_clk 556.8, 392.7, 304.0 ps at slow, typical, fast  (800 MHz)
   handoff load: entropy_encoder npu_ready from core_clk 656.0, 470.4, 365.4 ps at slow, typical, fast     (1 GHz)
   handoff load: entropy_encoder egress_tvalid from fabric_clk 557.5, 400.2, 313.0 ps at slow, typical, fast  (1 GHz)

Release 2.0. In the clean build of commit 12ae124 (``runs/clean_build.rst``), ``make handoff`` took 85 s for both grades and ``make handoff-check`` passed for both, each with exit 0 at the first attempt, after the release runs of all four configurations had passed in the same clone. Each grade gets a hand-off of its own from its own signed lane and top, ``build/handoff`` for 800 MHz and ``build/handoff_1ghz`` for 1 GHz, with the same 76 files under the same names. The manifest script takes the lane's sign-off folder by its configuration's name, and holds the grade table and both grades' configurations and limits to the commit. Lines of the two targets::

   ok   sources: 24 files read, each committed and unchanged                          (each grade)
   handoff: 76 files in build/handoff/manifest.tsv, each from the database that its level's passing sign-off judged
   handoff: 76 files in build/handoff_1ghz/manifest.tsv, each from the database that its level's passing sign-off judged
   handoff load: entropy_encoder npu_ready from core_clk 614.0, 441.0, 342.3 ps at slow, typical, fast     (800 MHz)
   handoff load: entropy_encoder npu_ready from core_clk 665.8, 482.1, 377.7 ps at slow, typical, fast     (1 GHz)
   handoff load: entropy_encoder egress_tvalid from fabric_clk 553.7, 390.1, 300.6 ps at slow, typical, fast  (1 GHz)

These clock-to-output arcs hold the top's clock insertion delay (a mean of 423.4 ps at the top's ``core_clk`` registers at SS in the 800 MHz grade and 450.5 ps in the 1 GHz grade), which the constraints' port budgets count from the mean arrival, so an arc is not compared with a budget directly. The two grades' views were not compared with each other file by file.

Release 1.2. In the clean build of commit d3299e5 (``runs/clean_build.rst``), ``make handoff`` took 51 s and ``make handoff-check`` 3 s, both with exit 0 at the first attempt, after the release runs of all three configurations had passed in the same clone. The top is now the ECO's: ``make handoff`` reads ``build/eco1/top`` (``final.odb``, ``final.def`` and ``final.gds``), judged by ``signoff/entropy_encoder_eco1.toml``, and takes the top's netlist and its SS, TT and FF extraction from ``build/signoff/entropy_encoder_eco1``. The lane is read as before. The views keep the block's names (``build/handoff/entropy_encoder/entropy_encoder.*``). The manifest script now reads a configuration's includes as a list, takes a level's sign-off folder apart from its design name, and holds every configuration file that it reads to the commit. Lines of the two targets::

   ok   sources: 23 files read, each committed and unchanged
   ok   entropy_encoder: sign-off verdict SIGNOFF PASS, 32 inputs recorded
   handoff: 76 files in build/handoff/manifest.tsv, each from the database that its level's passing sign-off judged
   handoff: 76 files of the manifest checked, 0 changed
   handoff load: entropy_encoder abstract 356.400 x 240.840 um, 1591 signal pins, equal to the views at slow, typical, fast
   handoff load: entropy_encoder npu_ready from core_clk 672.8, 481.2, 371.3 ps at slow, typical, fast

In a trial of the working build, the hand-off of 1.1 alone, made by variables (``HANDOFF_TOP=build/top HANDOFF_TOP_CONFIG=signoff/entropy_encoder.toml HANDOFF_TOP_SIGNOFF=entropy_encoder`` into ``build/handoff_1_1``), wrote 76 files and passed the load check with the figures of 1.1. Against it, 11 files of the top differ in 1.2: the GDS, the three Liberty views, both netlists, the three SPEF files and both SDC files. The top's abstract is equal byte for byte, since the ECO keeps the ports, pins and outline. The handed-over netlist holds 19,474 instances (19,274 in 1.1), and ``npu_ready`` from ``core_clk`` takes 672.8 ps at slow (671.4 ps in 1.1). The SDC files name other reference registers for the port budgets, which the timer takes again from the new database, and their clock arrivals were not compared. The ECO's frozen start is not compared with the handed-over top here. Sign-off's frozen check does that.

Release 1.1. In the clean build of commit 1b16b38 (``runs/clean_build.rst``), ``make handoff`` took 86 s and ``make handoff-check`` 7 s, both with exit 0 at the first attempt, after the release runs of both levels had passed in the same clone. The target wrote the same 76 files (``handoff: 76 files in build/handoff/manifest.tsv, each from the database that its level's passing sign-off judged``), and the load check read the views at three corners (``handoff load: 2 blocks linked in the timer, 6 views read``; the top's ``egress_tvalid`` from ``fabric_clk`` at 478.9, 341.8 and 263.6 ps at slow, typical and fast, and the lane's ``busy`` from ``core_clk`` at 465.9, 324.1 and 244.3 ps). The rest of this record describes the hand-off of release 1.0.

Release 1.0. The hand-off views of both levels were written by ``make handoff`` in a fresh clone of the repository at commit 18e96d7. This is the clean build whose ``make signoff`` took both levels to GDS and gave SIGNOFF PASS for the lane and for the top. The views come from the databases that those two runs judged, as they stand in the clone's ``build/lane`` and ``build/top``. The hand-off scripts are those of the same commit, so nothing was pulled into the clone. ``make handoff`` took 68 s of wall time, with its sessions one after another on four threads each, and ``make handoff-check`` took 5 s. Both ended with exit 0 at the first attempt. No file in ``build/lane``, ``build/top``, ``build/signoff`` or ``build/macros`` was newer than the start of the run when it ended, and the clone had no uncommitted change.

Provenance
----------

Each sign-off report lists the files that its run read, with their SHA-256. The hand-off is held to those sums by content and never by file dates. The copies of ``final.odb`` that every session reads are taken once, and each copy writes a DEF that must equal the judged DEF byte for byte. The lane's timing views and abstract are written again from its copy with the flow's own view script, and must equal both the files in ``build/lane`` and the sums of the views that the top's sign-off timed the lanes with. The run passed 123 checks and failed none. These lines are among them::

   ok   sources: 21 files read, each committed and unchanged
   ok   encoder_lane: sign-off verdict SIGNOFF PASS, 26 inputs recorded
   ok   encoder_lane: the database that the views were written from gives the DEF that sign-off judged
   ok   encoder_lane: abstract equals build/lane/encoder_lane.lef, written again from the signed database
   ok   encoder_lane: encoder_lane_fast.lib equals build/lane/encoder_lane_fast.lib, written again from the signed database
   ok   entropy_encoder: sign-off verdict SIGNOFF PASS, 31 inputs recorded
   ok   entropy_encoder: the database that the views were written from gives the DEF that sign-off judged
   ok   entropy_encoder: sign-off timed the lanes with the handed-over fast view
   ok   entropy_encoder: sign-off read the lane GDS that the lane's sign-off judged
   ok   entropy_encoder: sign-off read the lane abstract build/lane/encoder_lane.lef, whose SIZE and pins equal the handed-over one
   ok   entropy_encoder: the 1591 ports and 2 pins that entropy_encoder_func.sdc names are in the netlist
   ok   macro set: 17 memories, fakeram_256x64 not among them
   check_macros: 51 files, 0 failed
   handoff: 76 files in build/handoff/manifest.tsv, each from the database that its level's passing sign-off judged

``make handoff-check`` then found every one of the 76 files equal to its sum in the manifest.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - lane
     - top
     - written from
   * - GDS
     - ``final.gds``
     - ``final.gds``, with the lane merged in
     - copied, equal to sign-off's sum
   * - LEF abstract
     - as the flow writes it, equal to ``build/lane/encoder_lane.lef``
     - new, obstructions on M1 to M9, supply pins on M9
     - the signed database
   * - Liberty at SS, TT, FF
     - as the flow writes them, equal to ``build/lane``
     - new, one session a corner, the lanes' view of that corner linked
     - the signed database, the constraints without driving cells
   * - netlist
     - sign-off's ``layout/final.v``
     - sign-off's ``layout/final.v``
     - copied
   * - netlist with supply pins
     - new
     - new
     - the signed database
   * - SPEF
     - SS, TT, FF
     - SS, TT, FF
     - sign-off's extraction, copied
   * - SDC of ``func`` and ``shift``
     - new
     - new
     - the timer on the signed database at the slow corner

Abstracts
---------

The top's abstract has a SIZE of 356.400 x 240.840 um, which is its die in the routed DEF. Its 1,591 signal pins equal the top's ports by name, direction, layer and shape, and each stands on its planned edge:

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - pins
   * - west (``npu_*``, ``bus_in``)
     - M4, M6
     - 322, 321
   * - east (``egress_*``, ``bus_out``)
     - M4, M6
     - 336, 335
   * - north (clocks, resets, scan)
     - M5, M7
     - 139, 138

VDD and VSS are pins with USE POWER and USE GROUND. Their shapes equal the top's own supply pins in its DEF, and on M9 they are the routed top's straps, 59 of VDD and 60 of VSS. The write of the abstract gave the supply pins itself, so no script adds them. Every layer from M1 to M9 is closed over the die.

The lane's abstract is 106.704 x 113.400 um, its die, with 328 signal pins on M3 and M5 along its north edge and obstructions that close M1 to M5. It is the file that the top's sign-off read.

Load check
----------

The layout tool read the kit's technology LEF, both abstracts and all six views, each at its own corner, and linked a test netlist that holds each block once with every pin on a port. The timer read the six views and linked the same test. Each output below is timed from its clock with the clocks propagated, so that each view's insertion delay counts, and the clock-to-output must fall from the slow to the fast view. Neither tool let any warning pass apart from the note on a mode with several corners. The layout tool printed::

   handoff load: encoder_lane abstract 106.704 x 113.400 um, 328 signal pins, equal to the views at slow, typical, fast
   handoff load: entropy_encoder abstract 356.400 x 240.840 um, 1591 signal pins, equal to the views at slow, typical, fast
   handoff load: entropy_encoder egress_tvalid from fabric_clk 507.0, 362.5, 279.7 ps at slow, typical, fast
   handoff load: entropy_encoder npu_ready from core_clk 787.2, 563.2, 435.2 ps at slow, typical, fast
   handoff load: encoder_lane busy from core_clk 435.1, 302.6, 228.7 ps at slow, typical, fast
   handoff load: 2 blocks linked in the layout tool, 6 views read

The timer gave the same three clock-to-output lines to the last digit and ended with ``2 blocks linked in the timer, 6 views read``. The figures are larger than those of the older working build, whose layouts are not the ones signed here. The load check holds only their order across corners.

.. list-table:: Clock to output at slow, typical and fast (ps)
   :header-rows: 1

   * - output
     - older working build
     - clean build 18e96d7
   * - ``egress_tvalid`` of the top
     - 458.7, 326.5, 250.4
     - 507.0, 362.5, 279.7
   * - ``npu_ready`` of the top
     - 648.6, 458.9, 351.4
     - 787.2, 563.2, 435.2
   * - ``busy`` of the lane
     - 359.2, 255.7, 197.6
     - 435.1, 302.6, 228.7

Bad inputs
----------

Two checks were run again on bad inputs made from this build, in a trial folder outside the clone that held a copy of the hand-off and links to the sign-off folders. The manifest check on the same folder with the unchanged reports passed, as a control. The other rows were run on the older working build with the same hand-off scripts, each on a bad input made in a trial folder from links to the signed files.

.. list-table::
   :header-rows: 1

   * - input
     - build
     - result
   * - top report with the verdict OPEN
     - clean
     - fails: ``sign-off verdict is OPEN``, and none of the top's views is listed
   * - a handed-over view edited after the manifest
     - clean
     - ``handoff-check`` fails: ``encoder_lane_fast.lib has changed since the manifest was written``
   * - top DEF with one filler moved by one site
     - older
     - fails: ``final.def differs from the DEF that sign-off judged``
   * - top DEF copied and touched, content unchanged
     - older
     - passes, as it should, since only content counts
   * - lane ``final.odb`` replaced by the older ``10_eco.odb``
     - older
     - fails: ``the database that the views were written from gives another DEF than sign-off judged``
   * - lane TT extraction missing from the sign-off folder
     - older
     - fails: ``encoder_lane_TT.spef is missing``
   * - top TT extraction missing
     - older
     - fails in the top's TT view session, which cannot read it
   * - the top's slow view in place of its fast view
     - older
     - both tools fail: ``clock to output 458.7 326.5 458.7 ps does not fall from slow to typical to fast``
   * - lane abstract without the ``busy`` pin
     - older
     - the layout tool stops at linking, since the Liberty cell has a pin that the abstract lacks, and the timer finds no path to the port

Notes
-----

Sign-off extracted the three corners with one set of RC rules, so its SS, TT and FF files of a level are equal, and the handed-over copies have one sum per level. The top's timing views are written on sign-off's extraction of each corner. The lane's views were written by the flow on its own extraction, and they are handed over unchanged because they are the views that the top's sign-off timed the lanes with.

The top's timing model leaves out the two bounds from a reset pin to a port (``core_rst_n`` to ``npu_ready`` and ``fabric_rst_n`` to ``egress_tvalid``), because the model cannot hold a bound with a ``-to``. It keeps the arc from each reset pin to its port for the chip's constraints to time.

The SDC files are the timer's own write of ``constraints/LEVEL.sdc`` with ``TIMING_MODE`` set, on the signed database and sign-off's SS extraction, and they state their units (ps, fF) in their first line. The committed files choose the mode from a Tcl variable and take each port's reference register from the sign-off helper, which the chip's tools do not have. The reference registers that the timer chose are not sign-off's:

.. list-table::
   :header-rows: 1

   * - ports
     - handed-over SDC
     - sign-off, SS, ``func``
     - latest clock arrival (ps)
   * - top, ``fabric_clk``
     - ``u_bus_pipe.bus_out[331]``
     - ``u_bus_pipe.bus_out[329]``
     - 236.66, 236.64
   * - top, ``core_clk``
     - ``u_egress_fifo.storage[5].word[122]``
     - ``u_egress_fifo.storage[12].word[19]``
     - 454.64, 454.60
   * - lane, ``core_clk``
     - ``g_stream[1].u_fifo.g_entry[0].stored_data[121]``
     - ``g_stream[1].u_fifo.g_entry[0].stored_data[2]``
     - 259.99, 259.88

The arrivals come from a separate session of the layout tool at the slow corner, on the signed databases and sign-off's SS extraction, outside the make targets. The choice moves the port budgets by at most 0.11 ps.

Not checked here: the GDS was compared by its sum and not opened, the netlists with supply pins were not simulated or compared with a layout, and the SDC files were held to the netlist by the names that they use but not read back in a timer on the netlist and its extraction. Of the bad inputs, only the two marked clean were repeated on this build.
