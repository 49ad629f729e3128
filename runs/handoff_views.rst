Hand-off views
==============

The hand-off views of both levels were written by ``make handoff`` at commit cfe99bf from the databases that the two passing sign-off runs judged: the lane of commit 02b383a and the top of commit a69cb7a, as they stand in ``build/lane`` and ``build/top``. The run took 91 s on four threads a session. ``make handoff-check`` then read the abstracts and timing views back in the layout tool and in the timer, in 5 s. Both ended without a failure, and nothing in ``build/lane``, ``build/top``, ``build/signoff`` or ``build/macros`` was written.

Provenance
----------

Each sign-off report lists the files that its run read, with their SHA-256. The hand-off is held to those sums by content and never by file dates. The copies of ``final.odb`` that every session reads are taken once, and each copy writes a DEF that must equal the judged DEF byte for byte. The lane's timing views and abstract are written again from its copy with the flow's own view script, and must equal both the files in ``build/lane`` and the sums of the views that the top's sign-off timed the lanes with. The run printed these lines among its 123 passed checks::

   ok   encoder_lane: sign-off verdict SIGNOFF PASS, 26 inputs recorded
   ok   encoder_lane: the database that the views were written from gives the DEF that sign-off judged
   ok   encoder_lane: encoder_lane_fast.lib equals build/lane/encoder_lane_fast.lib, written again from the signed database
   ok   entropy_encoder: sign-off verdict SIGNOFF PASS, 31 inputs recorded
   ok   entropy_encoder: the database that the views were written from gives the DEF that sign-off judged
   ok   entropy_encoder: sign-off timed the lanes with the handed-over fast view
   ok   entropy_encoder: sign-off read the lane GDS that the lane's sign-off judged
   ok   entropy_encoder: the 1591 ports and 2 pins that entropy_encoder_func.sdc names are in the netlist
   ok   macro set: 17 memories, fakeram_256x64 not among them
   check_macros: 51 files, 0 failed
   handoff: 76 files in build/handoff/manifest.tsv, each from the database that its level's passing sign-off judged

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

Top abstract
------------

The top's abstract is 356.400 x 240.840 um, the die of its DEF. Its 1,591 signal pins equal the top's ports by name, direction, layer and shape, and each stands on its planned edge:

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

VDD and VSS are pins with USE POWER and USE GROUND. Their M9 shapes are the routed top's M9 straps, 59 of VDD and 60 of VSS, 2 um wide across the whole die height. The write of the abstract gave the supply pins itself, so no script adds them. Both pins also carry the ends of the rails (M1, M2) and of the M5 to M8 straps at the die edges, as the top's own supply pins in its DEF do. Every layer in use is closed over the die, M8 and M9 included, and the M9 pins lie inside that obstruction in the same way as the lane's M5 pins lie inside its own.

Load check
----------

The layout tool read the kit's technology LEF, both abstracts and all six views, each at its own corner, and linked a test netlist that holds each block once with every pin on a port. The timer read the six views and linked the same test. Each output below is timed from its clock with the clocks propagated, so that each view's insertion delay counts, and the clock-to-output must fall from the slow to the fast view. Neither tool let any warning pass apart from the note on a mode with several corners::

   handoff load: encoder_lane abstract 106.704 x 113.400 um, 328 signal pins, equal to the views at slow, typical, fast
   handoff load: entropy_encoder abstract 356.400 x 240.840 um, 1591 signal pins, equal to the views at slow, typical, fast
   handoff load: entropy_encoder egress_tvalid from fabric_clk 458.7, 326.5, 250.4 ps at slow, typical, fast
   handoff load: entropy_encoder npu_ready from core_clk 648.6, 458.9, 351.4 ps at slow, typical, fast
   handoff load: encoder_lane busy from core_clk 359.2, 255.7, 197.6 ps at slow, typical, fast
   handoff load: 2 blocks linked in the layout tool, 6 views read
   handoff load: 2 blocks linked in the timer, 6 views read

The timer gave the same figures to a tenth of a ps.

Bad inputs
----------

Each check was run once on a bad input, made in a trial folder from links to the signed files, with the hand-off written to a folder of its own.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - top DEF with one filler moved by one site
     - fails: ``final.def differs from the DEF that sign-off judged``
   * - top DEF copied and touched, content unchanged
     - passes, as it should, since only content counts
   * - lane ``final.odb`` replaced by the older ``10_eco.odb``
     - fails: ``the database that the views were written from gives another DEF than sign-off judged``
   * - lane TT extraction missing from the sign-off folder
     - fails: ``encoder_lane_TT.spef is missing``
   * - top TT extraction missing
     - fails in the top's TT view session, which cannot read it
   * - top report with the verdict OPEN
     - fails: ``sign-off verdict is OPEN``, and none of the top's views is listed
   * - a handed-over view edited after the manifest
     - ``handoff-check`` fails: ``encoder_lane_fast.lib has changed since the manifest was written``
   * - the top's slow view in place of its fast view
     - both tools fail: ``clock to output 458.7 326.5 458.7 ps does not fall from slow to typical to fast``
   * - lane abstract without the ``busy`` pin
     - the layout tool stops at linking, since the Liberty cell has a pin that the abstract lacks, and the timer finds no path to the port

The older lane database gave the same timing views and abstract as the final one, because the finishing stage adds only fillers. Only the DEF of the database told them apart.

Notes
-----

Sign-off extracted the three corners with one set of RC rules, so its SS, TT and FF files of a level are equal. The top's timing views are written on sign-off's extraction of each corner. The lane's views were written by the flow on its own extraction, which sets no via resistance, and they are handed over unchanged because they are the views that the top's sign-off timed the lanes with.

The top's timing model leaves out the two bounds from a reset pin to a port (``core_rst_n`` to ``npu_ready`` and ``fabric_rst_n`` to ``egress_tvalid``), because the model cannot hold a bound with a ``-to``. It keeps the arc from each reset pin to its port for the chip's constraints to time.

The SDC files are the timer's own write of ``constraints/LEVEL.sdc`` with ``TIMING_MODE`` set, on the signed database and sign-off's SS extraction, and they state their units (ps, fF) in their first line. The committed files choose the mode from a Tcl variable and take each port's reference register from the sign-off helper, which the chip's tools do not have. The reference registers that the timer chose are not sign-off's. At the top they are ``u_bus_pipe.bus_out[20]`` and ``u_merger.column_word[256]`` where sign-off's SS run took ``u_bus_pipe.bus_out[271]`` and ``u_egress_fifo.storage[9].word[62]``. A separate session of the layout tool, on the same database and extraction and outside the make targets, reported the clock arrival at the four registers. At the slow corner the two fabric registers have the same arrival, and the mean arrivals of the two core registers differ by 0.1 ps (409.4 and 409.5 ps), which is all that the choice moves the core port budgets by.

The top's passing run read its own copy of the lane abstract (``build/top/encoder_lane.lef``), whose obstructions stop at the lane outline. Its configuration now names ``build/lane/encoder_lane.lef``, which that run did not read. The two abstracts have the same SIZE and pins and differ only in their obstructions, and the check prints a note for it. A layout rebuilt with the committed flow must pass sign-off again before it can be handed over.

Not checked here: the GDS was compared by its sum and not opened, the netlists with supply pins were not simulated or compared with a layout, and the SDC files were held to the netlist by the names that they use but not read back in a timer on the netlist and its extraction.
