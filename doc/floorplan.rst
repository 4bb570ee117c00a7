Floorplan
=========

The floorplan follows the pins. Every PHY link is on the left side of the device
and every chip link on the right, and each port's two links sit at the same height
on both sides: ports 0 to 2 on I/O rows 17 to 44 (banks 7 and 2) and ports 3 to 5
on rows 47 to 74 (banks 6 and 3), as the pin assignment gives. An egress frame
enters on the right, is rewritten and leaves on the left, and an ingress frame
crosses the other way, so the long routes of every port are horizontal. They are
placed in ``clk_proc``, whose period of 16 ns leaves room for them, while the
``clk_tx`` logic of each link stays beside its own pins.

Regions
-------

``flow/floorplan.py`` constrains the placement through nextpnr-ecp5's
``--pre-place`` hook. Coordinates are nextpnr tile columns (x, from 0 at the left
pins to 126 at the right) and rows (y, from 0 at the top to 95). The EBRs are in
four rows, at y = 22, 46, 70 and 82, each with 52 blocks.

Release 2.2 applies only the lookup's box, the six SID boxes, the time counter's
box and the two arrival front regions of the table below. With the side regions and
the MAC halves as well, the static placer's strict legalisation did not end on any
of the four seeds of the release 2.2 netlist (65,352 logic cells), and without them
it ends (run Y). The other regions stay in ``flow/floorplan.py`` and are filtered
out there.

=============  ==============  ====================================================
Region         Tiles (x, y)    Logic
=============  ==============  ====================================================
phy_top        1-46, 1-47      receive logic of PHY links 0 to 2 (``g_rx[0..2]``),
                               PHY transmit ports 0 to 2 with their frame buffers
phy_bottom     1-46, 48-94     the same for ports 3 to 5
chip_top       80-125, 1-47    receive logic of chip links 0 to 2
                               (``g_rx[6..8]``), chip transmit ports 0 to 2
chip_bottom    80-125, 48-94   the same for ports 3 to 5
phy_mac_*      1-30, as above  the transmit and receive MACs
                               (``g_port[p].u_phy_tx.mac``, ``g_rx[p].u_port.mac``)
                               of the links of phy_top or phy_bottom
chip_mac_*     96-125          the same for the chip links
time_counter   92-105, 40-51   the time counter (``u_time.u_core.u_counter``)
phy_reset      20-30, 40-55    the ``rst_tx`` stage of the PHY side
chip_reset     96-106, 40-55   the ``rst_tx`` stage of the chip side
lookup         47-79, 36-60    the lookup's logic (its block RAMs and the slot
                               and SID RAMs' group registers are free)
sid_2          50-76, 2-11     the SID registers, hash logic and compare of port
                               2's rewriter
sid_1          50-76, 12-23    the same for port 1
sid_0          50-76, 24-35    the same for port 0
sid_3          50-76, 61-70    the same for port 3
sid_4          50-76, 71-80    the same for port 4
sid_5          50-76, 81-92    the same for port 5
front_top      1-46, 1-47      the arrival fronts of ports 0 to 2
                               (``u_time.u_arrival.g_port[p].u_front``)
front_bottom   1-46, 48-94     the same for ports 3 to 5
=============  ==============  ====================================================

Each transmit MAC and each receive MAC is held in the half of its side region
nearer the pins. With the side region alone, the placer stretched a MAC from its
pins to the region's inner edge, and the worst ``clk_tx`` paths were three-level
paths inside one MAC with routes of 3 to 4.6 ns. Seed 1 of the netlist after the
reset and arrival changes placed at 114.25 MHz for ``clk_tx`` without these regions
and at 130.94 MHz with them (``flow/place_paths.py``, placement only). The receive
MACs, left in the whole side region, then set the worst receive clock of several
seeds, with 6.7 to 7.4 ns of route from the input register 26 to 35 tiles into the
region (runs N and O). Holding the whole receive logic in the same half spread the
MACs along the column (85.35 MHz on seed 11), and a box for each port's MACs left
the static placer's legaliser running for over 15 minutes without an end, so only
the MACs share the half.

The halves were 24 columns wide up to release 2.0. Transit mode filled the device to
89 % of its logic cells after packing (74,803 of 83,640, against 69,982 in release
1.2), and with halves of 24 columns the static placer's strict legalisation did not
end on any seed. Halves of 30 columns end it, and the placer's own estimate of
``clk_tx`` on seed 1 stayed at 128.85 MHz (run X, which also gives the floorplans
that did not help).

Each PHY port's arrival front (``u_time.u_arrival.g_port[p].u_front``, 45
flip-flops and 18 LUTs) is held on the PHY side, in a region that covers the PHY
side region of its half. The arrival stamp does not compensate the route of the
frame number from the receive MAC to the front's first flops, and the crossing check
bounds that route tighter than the other crossings (clock and reset plan, section
Routed delay bounds). The placer puts each receive MAC where its logic draws it, up
to 25 rows from the link's pins, and each front beside that MAC's frame number
registers. The static placer's analytic solver ignores regions, so a constrained
cell starts its legalisation from where the solver put it. Boxes of 4 by 4 tiles
level with each link's receive data pins (commit ad8b3b3) were 15 to 45 tiles from
those places, and strict legalisation did not end on seeds 1, 2 and 23 of the
release 2.2 netlist, while it ends on seeds 1 and 2 without the boxes. Boxes of 6
by 6 tiles a few columns in from the pins, holding only each link's frame number
registers and the front's first flops, left it running for over 13 minutes on
seeds 1 and 2. The placer
drew the time unit to the chip side, and from there a front left free reached the
PHY links over 5 to 9 ns of route in the placement of the release 1.0 run, which
the two front regions prevent. The front's reset stage
(``u_time.g_rst[p].u_rst_front``) is left to the placer, so that it can sit between
the time unit's reset and the front. The reset stage of each transmit I/O block
(``g_tx[l].u_rst_io``) belongs to the side regions.

``flow/floorplan_check.py`` also prints, for each PHY link, the longest of the 13
frame number routes into its front in tiles and the placer's delay estimate for it,
before routing. On the four seeds of release run 2.2c (18d351c) links 0 and 3 are
estimated at 3.91 to 4.96 ns, over the bound, and one other link of two seeds at 3.04
and 3.29 ns (known issues, Frame number route into the arrival fronts).

The time counter is held in a box of 14 by 12 tiles on the chip side, where the
placer had put it. Left free, its carry loop spread over 13 by 18 tiles and was the
worst ``clk_tx`` path of every seed of run N (110.4 to 132.7 MHz). A box of 8 by 8
tiles left the static placer's legaliser without an end on six of eight runs. Beside
the lookup's box (x 84-97) router2 converged on 3 of 14 runs, with its overuse at the
lookup box's right edge; at x 92-105 it converged on 6 of 8, and without the box on
1 of 4 (run O). Each port's final time bus register has two copies, one for its PHY
transmit MAC in the PHY side's region and one for its chip transmit MAC in the chip
side's. With one copy left to the placer it went to the chip side, and the PHY
transmit MAC's hop delay sum, which takes the bus in the cycle it arrives, was the
worst ``clk_tx`` path of the routed seed of the release 2.1 netlist (108.15 MHz, 6.68
ns of route, run X).

The lookup's logic is held in a box at the centre of the device, and each port's SID
logic (``sid_step_word``, ``sid_head``, both hash steps and their state,
``request_sid``, ``request_hash`` and the compare) in a box of its own above or below
it, in the order of the ports' pins. A box of 27 by 17 tiles held most of the
overuse in the release run of 29c7fb6, and of the boxes tried on that netlist the
one of 33 by 25 came closest to converging (run M). With the slot table on one port,
every run of that box converged (run N). The slot RAM's group registers are exempt
from the box, so that each sits beside its 15 EBRs rather than sending 65 address
nets out of the box. The runs of run O do not separate the effect of this from that
of the time counter's box. Left to the placer, the SID logic of all six
ports gathered around the lookup, because each port's hash and compare buses to the
lookup outweigh the 32-bit word bus from its reader, and router2 could not clear the
overuse there (runs J and L, ``runs/pnr-j`` and ``runs/pnr-l``).

The rewriters, the lookup, the counters, the rest of the time unit, the register
bus, the SPI, the reset controller and the ingress lanes are left to the placer, which draws them
toward the logic they connect. Holding the rewriters in the half of their port and
the lookup in a centre box was tried first. It raised the placer's ``clk_tx``
estimate, but the rewriters of both halves then met around the lookup, and the
lookup, the counters and the register bus in the middle of the device held most of
the overuse that router2 could not clear (``runs/pnr-g``). Boxes that spread the
SID hash's eight parity clusters over the middle moved the overuse to the rest of
the lookup between them (``runs/pnr-h``).

Each side region holds three PHY or three chip links and their transmit ports. A
PHY transmit port needs eight EBRs for its frame buffer and a receive link one for
its FIFO, so each PHY region needs 27 of the 40 EBRs inside it. A chip transmit
port has two EBRs, and each chip region needs 9 of 38. The logic of each region
fills about a third of its slices, as the placer's log gives for every region and
cell type.

Check
-----

``flow/floorplan_check.py`` runs before routing and counts the constrained cells
placed outside their region. The static placer's legaliser moves a few cells out of
their region, so the count is reported rather than forbidden. ``flow/pnr_summary.py``
fails a run with more than one such cell in a hundred, or without the check's
line, because either means the constraints were not applied. The runs so far moved
between 5 and 65 of about 38,000 to 80,000 constrained cells, each a tile or two
past the edge of its region.

The picture of each run in ``runs/`` draws every region as a white outline over the
placement, coloured by unit as its legend file gives.
