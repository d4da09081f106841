r15: the ECO repeats, and its own timing agrees with sign-off
=============================================================

All runs of this record start from one frozen database, the final layout of the 42% flow that gave the figures of
run r11 (``6_final.odb``, not rebuilt). The ECO ran through ``make eco`` on 8 threads, one run at a time, and
sign-off with ``-j 4``. SRAM paths at ss are estimates, because the SRAM views are typical only.

Repeat
------

A ``make signoff`` from a clean checkout of a932a19 on this machine (8 threads) gave an ECO of 43,102 cells and
1,782 edits with +0.455 ns setup at ss, against 43,220, 1,903 and +0.330 ns in run r11. Its build was not kept, so
its steps could not be compared. Three ECO runs with the released scripts on this machine (the build of r11, the
build of release 1.0 and one run for this record) gave equal DEFs at every step, from ``7_1_swap`` to ``7_eco``,
and equal GDS.

We read every ECO script and make rule for what can follow the machine. Synthesis is not rerun. The router runs on
``ECO_THREADS`` (8) and its seed stays at its default. The Python scripts are single-threaded and write sorted lists.
OpenROAD's antenna check and extraction had no thread count (OpenROAD takes one here). The SRAM views and the
constraints' helper (``/opt/signoff/sdc.tcl``) were read without being in the steps' stamps. The one part that
follows the machine is the wall-time limit of every detailed route, 900 s a round and 3,600 s for the full route.
The route step was run once more with the limits cut to 300 and 1,200 s, which is what a machine three times
slower, or a loaded one, sees::

    [WARNING DRT-9910] 22 violations are left after 12 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the time limit ended a further start (19 to 29 in 15 passes). ...
    [WARNING DRT-9976] 3 start(s) in a row left 22 violations or more, and the router rests. ...

The route of that step still came out equal, because the cut start had not gained in the full run either. The
limit therefore decides the route as soon as a start that would gain is cut. In the ECO of this record the second
round took 787 s of the 900 that the old limit allowed. We did not reproduce the figures of that checkout, so the
limit is the likely cause, not a shown one.

The ECO's detailed routes now end on their iteration count (64, the router's own bound) and have no time limit.
OpenROAD runs on one thread, and the stamps hold every file that the steps read. Two ECO runs (A and B) from the
same frozen database then gave byte-equal files at every step: the DEFs of all seven steps, the database, both
netlists, the GDS, the antenna net list and the edit count. Run A took 27 min 50 s and run B 25 min 11 s.

Correlation
-----------

The ECO's own timing read setup at ss 0.19 ns below sign-off's on the r11 ECO. Timing the same database in the
router with each source of parasitics apart showed that the number of corners in the session and the order of
SPEF and constraints do not move setup, and the extraction does:

.. list-table::
   :header-rows: 1

   * - parasitics of the r11 ECO database
     - setup, func, ss
   * - the router's extraction, three corners (the ECO until now)
     - +0.143 ns
   * - the router's extraction, ss alone, SPEF before the constraints
     - +0.143 ns
   * - the router's extraction with the kit's cut resistances
     - +0.134 ns
   * - sign-off's SPEF
     - +0.330 ns
   * - OpenROAD's extraction of the DEF (``flow/extract.tcl``)
     - +0.330 ns

The router's extraction reads nets over 20 fF 4.3% heavier on average than sign-off's (835.5 against 799.7 pF on
all nets), and clock nets lighter (``clk_core_branch10238``, 463 against 487 fF). On the worst path of that
run (``u_rx_parser.ta[10]`` to ``u_session_table.ta_match[8]``) the data path took 11.334 against 11.140 ns and the
launch clock arrived 0.15 ns earlier. Every timing of the ECO (the repair steps, the limits step and
``make eco-timing``) now reads OpenROAD's extraction of the step's DEF at each corner, before the constraints.
Before the route the nets of changed cells have no wire and keep their estimates from placement. The new own check
``make eco-correlation`` sets these figures against the ECO level's sign-off run.

.. list-table:: The ECO's own timing against sign-off (ps), on the r11 ECO and on the ECO of this record
   :header-rows: 1

   * - mode, corner, check
     - r11, router's extraction
     - r15, OpenROAD's extraction
   * - func, ss, setup
     - -187
     - 0
   * - func, ss, hold
     - +29
     - 0
   * - func, ff, setup
     - +70
     - 0
   * - func, ff, hold
     - +7
     - +1
   * - shift, ss, setup
     - +65
     - 0
   * - shift, ss, hold
     - +29
     - 0
   * - shift, ff, setup
     - +15
     - -1
   * - shift, ff, hold
     - +7
     - +1

Results
-------

The repairs now see the timing that sign-off sees. 11 clock leaf drivers pass 140 ps at tt and go one size up
(25 before), hold repair adds 1,146 buffers in func and 113 in shift (906 and 415 before), the second route
round closes the route with no marker and no antenna violation, and the ECO adds 78 antenna diodes against 170 in
r11. The frozen check's list of resized clock drivers now names these 11, since it failed on the 14 names
that no longer change.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r15
   * - setup, func, ss (sign-off)
     - +0.330 ns
     - +0.060 ns
   * - setup, shift, ss (sign-off)
     - +8.284 ns
     - +8.288 ns
   * - hold, ss and ff (sign-off)
     - +0.317, +0.058 ns
     - +0.332, +0.062 ns
   * - standard cells without fill, taps and decaps
     - 43,220
     - 43,033
   * - edits of the 3,328 allowed
     - 1,903 (4.57%)
     - 1,687 (4.05%)
   * - clock latency, skew at ss; clock slew at tt
     - 5.03, 0.79 ns; 139.1 ps
     - 5.04, 0.69 ns; 142.5 ps
   * - ECO run time, 8 threads
     - 33 min
     - 25 to 28 min

The whole sign-off command on the r15 ECO (commit e17e08a) passed 29 checks, with the outline open as before and
the record failing on the setup figure. A second whole run with ``--record`` renewed the ECO's rows of
``runs/signoff.csv``::

    SIGNOFF FAIL ack_proxy_eco (not signed off): 29 passed; failed: record; open: goals; ...
    fail setup_slack_ns: 0.060092, recorded as 0.33036 (within 0.25)
    SIGNOFF OPEN ack_proxy_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Setup at ss is the lowest so far. The worst path runs from ``u_apb_regs.capture_word[2]`` to
``u_session_table.reg_session_read_data[20]`` (+0.641 ns in r11). The limits step found the net of ``_36522_``
(``or4_2``, 143 fF, 2.60 ns at ss) over its slew limit and buffered it (``load_slew18483``, ``load_slew18490``)
without looking at the slack, which the step never does.

Not checked
-----------

- The ECO of 43,102 cells was not reproduced, and no run was made on a loaded or slower machine.
- A setup repair after the limits step, which could win back the 0.58 ns of that path, was not tried.
- ``make signoff`` was not run. The hand-off views of the ECO were not rebuilt, so the integration notes still give
  those of r11.
- The frozen flow's route and repair stages keep their own wall-time limits, since the frozen scripts stay as they
  are. The ECO trial extraction (``make eco-trial``) still reads the router's extraction.
