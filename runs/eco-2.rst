Run eco-2: release 1.1's first ECO, stopped on a pin without access point and left short of hold
====================================================================================================

``make eco`` at commit 162fa5a in the working build, on the routed database of
run route-4 (release 1.1's tree, RTL of release 1.0), on 12 threads, on
2026-12-25 from 10:44. It was the first run of the ECO stage after its four
known faults were fixed (setup repair, design repair with the global route's
slew margin and long-wire split, refused renames, placement estimates in
place of wireless nets). It found two faults more, each fixed before the
clean build of release 1.1 reached its ECO.

Extraction and repair
---------------------

Extraction (2 min) and the repair session (6 min) ran as planned::

    eco before repair: slow setup worst slack 31.0 ps, TNS 0.0 ps
    eco before repair: slow hold worst slack 23.6 ps, TNS 0.0 ps
    eco before repair: fast hold worst slack -3.1 ps, TNS -4.1 ps
    eco: repairing fast hold
    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0037] Found 30 long wires.
    [INFO RSZ-0038] Inserted 46 buffers in 40 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 415 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 297 hold buffers.
    eco: 797 nets changed
    eco after repair: fast hold worst slack 10.0 ps, TNS 0.0 ps

The slew violations are those under the 20 ps slew margin that design repair
now takes from the global route, and the 30 long wires those over the 100 um
split of its hook; neither was seen by release 1.0's ECO.

Detailed route
--------------

The first detailed-route session stopped 23 minutes in, at 40% of its first
iteration::

    [ERROR DRT-1231] Pin g_group\[1\].u_lane_group/g_lane\[5\].u_forward/g_dimension\[0\].metric\[7\]$_SDFF_PP0_/SE does not have access point

The pin is a scan-enable input on ``net8739``, which an existing buffer
(``load_slew8739``, from the flow's own repair) drives. The ECO changed
neither that net nor any cell within 2 um of the flop: every cell there
either bears a name from synthesis or is a buffer that the routed base
database already held at the same place, and the repair resized no cell. Pin
access had found an access point for every pin (``#stdCellPinNoAp = 0``). The session was run again by hand with that net's
wire destroyed, so that the router laid it from its global-route guides, which
the database keeps for every net (125,750 of 125,878 nets hold guides). It
routed clean in 56 min 47 s of detailed route, at 39.6 GB::

    [INFO DRT-0199]   Number of violations = 1523.
    [INFO DRT-0199]   Number of violations = 72.
    [INFO DRT-0199]   Number of violations = 54.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    eco after route: slow setup worst slack 30.9 ps, TNS 0.0 ps
    eco after route: slow hold worst slack 28.5 ps, TNS 0.0 ps
    eco after route: fast hold worst slack -3.1 ps, TNS -3.1 ps
    eco after route: 0 slew and 0 capacitance violations

Fix, commit cdb89d7: the ECO recipe (``mk/eco.mk``) now lists each pin that
stops a session with DRT-1231, and ``flow/eco_route.tcl`` destroys the wire
of each listed pin's net before the next session; the loop stops on any
other failure, on a pin named twice and after five sessions. The loop was
shown on a stand-in session in each of its four outcomes (two pins then a
pass, the same pin twice, another error, five pins).

Hold at FF after the route
--------------------------

One endpoint missed hold at FF, by the same 3.1 ps as before the repair: the
chip-enable pin of bank 1 in lane group 0, where the SRAM asks 50 ps of
hold::

    g_group[0].u_lane_group/bank_chip_enable[1]$_SDFF_PP0_/QN   +48.1  226.1
    g_group[0].u_lane_group/_1349_/Y (INVx1)                    +23.6  250.0
    g_group[0].u_lane_group/g_bank[1].u_bank/u_ram/ce_in        +0.8   250.7
    data required time (SRAM hold 50.0 ps)                             253.8
    slack (VIOLATED)                                                    -3.1

Repair had left this path as it was. A copy of the repair session in a
scratch folder, with the path reported after each repair, showed why: after
hold repair the path read +13.2 ps, with the flop's QN net at 16.9 fF
against 11.1 fF extracted, although the net's pins were unchanged (the
repaired database still holds the same three pins on it). Repair tries moves
and puts some back, and with placement as the parasitics source every net
that it touched took a Steiner estimate, which for this net lay about half
above its extracted capacitance. A slower QN reads as more hold slack.

A second copy read the extracted parasitics of every net with unchanged pins
back after each hold pass (``flow/spef_keep.py`` leaves the changed nets out
of the SPEF) and kept placement estimates for the rest. The repaired design
then stood at -11.8 ps (``write_data[103]`` scan input of lane group 1, 118
endpoints under the 10 ps margin). The next pass found those endpoints but
inserted 3 buffers: its own table went from -11.75 ps to -4.03 ps in ten
iterations with no buffer inserted, since each try put back left another net
on its estimate. The third pass stood at -11.8 ps again, and the copy was
stopped.

Fix, commit fe61264: hold repair runs without a parasitics source again, as
in release 1.0, so that a touched net is timed on its pins alone, faster than
routed, and hold errs on the safe side. After each pass the nets with
unchanged pins are read back from the extracted SPEF and hold is repaired
again, until it meets the margin on that view (four passes at most; the stage
fails if hold is still under the 2 ps guard). A margin of 16 ps, the hold
uncertainty of 8 ps plus the 8 ps that release 1.0's ECO lost between its
repair view (+10 ps) and its routed database (+2.0 ps), was tried first in
the clean build of release 1.1: 6,143 endpoints stood under 16 ps on the
extracted database against 415 under 10 ps, since the tree and global-route
repairs had brought them all to the flow's 10 ps, and repair inserted 5,913
hold buffers, mostly on scan inputs, in three passes (16.0 ps on the view,
12,103 nets changed). That would have cost the power that the release is for,
so the session was stopped before its route, and the margin is the flow's
10 ps again (commit after fe61264). This takes back the
placement estimates that the ECO took up for release 1.1 (README, ECO stage's
known faults). A design repair or setup repair that changes nets now times
them without wires again (EST-0027); both are checked once more on the
extracted database after the route.

Not run on this database: the final report and GDS, the sign-off and the own
checks. Release 1.1's clean build runs the ECO with both fixes. No layout
picture was made, since no GDS was written; the placement is route-4's with
343 buffers more.
