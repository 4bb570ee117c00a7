Verification
============

Every output frame of the design is checked against the bit-exact model in
``model/``, which is fed the same frames, tables, profiles and time. A separate
length decoder in ``checker/`` checks every length field, count and padding of every
rewritten frame. The top-level testbench in ``tb/`` drives the pins and reads the
case files that the model's case generator writes into ``tests/cases/``.

Case files
----------

Each case is a folder in ``tests/cases/``. All numbers are hexadecimal unless marked
decimal, and tokens are separated by white space, so that Verilog's ``$fscanf`` can
read every file.

``regs_pre.txt`` holds the register accesses made over SPI before traffic, one a
line: ``0 <address> <data>`` for a write and ``1 <address> <data>`` for a read that
must return ``<data>``. It sets the configuration, the tables and the profiles, and
arms the time load.

``regs_post.txt`` has the same form and is run after the traffic has drained. It
reads the counters back.

``regs_mid.txt``, where present, has the same form. The SPI host starts it when
the first frame of the traffic starts and runs it back to back while the traffic
flows, so table updates meet lookups.

``time.txt`` holds ``<seconds> <nanoseconds, decimal>``, the time that the armed
load puts into the counter at the 1PPS edge. The testbench raises ``pps`` 1 us
after ``regs_pre.txt`` is done, and its true time is that value plus the time since
that edge.

``in_chip<p>.txt`` and ``in_phy<p>.txt`` (p = 0 to 5) hold the frames sent into
the chip link and the PHY link of port p. Each frame is a line
``<gap, decimal> <length, decimal> <rx_er byte, decimal>`` followed by a line of
that many bytes. The gap is the idle byte times before the frame, the bytes are
everything sent with RX_DV high (the egress tag, or the preamble and SFD, then the
frame with its FCS), and RX_ER is asserted on the given byte, or never for -1. A
frame that is shorter than its FCS implies was cut by the sender.

``out_phy<p>.txt`` holds the frames expected on the PHY link of port p, in order.
Each is a line ``<length, decimal> <stamp offset, decimal> <FCS mode> <outcome,
decimal>`` followed by a line of the frame's bytes after the SFD. The stamp offset
is the frame byte of record byte 7, or -1. The stamp field is zero in the file. FCS
mode 0 means copied (the last four bytes must match), 1 computed (the FCS must be
right for the bytes sent) and 2 stomped (the FCS must be the inverse of the right
one). A negative length marks a frame cut at a byte that cannot be predicted,
such as a frame in flight when its receive clock stops. The magnitude is the
length of the uncut frame, whose bytes follow with a stomped FCS. The frame seen
must be 4 to that many bytes long, match the leading bytes with the stamp field
excepted, and end in the stomped FCS of its own bytes.

``out_chip<p>.txt`` holds the frames expected on the chip link of port p. Each is a
line ``<length, decimal> <time valid>`` followed by the tag and the frame's bytes.
Tag bytes 1 to 7 are zero in the file; the testbench checks the flags, the arrival
time against its own record of the pin time, and the check byte. A negative length
marks a cut frame as in ``out_phy<p>.txt``, and the rule applies to the frame after
the tag.

``unset_phy<p>.txt``, where present, lists frames of ``out_phy<p>.txt`` whose stamp
must show time set clear, one frame number a line (decimal, counting from 1 in file
order, ascending). The time in such a stamp is not checked. Every other stamp must
show time set.

``links.txt``, where present, gives each link's clock offset: ``<link, decimal>
<offset in ppm, decimal>``. Links not listed take a seeded random offset within
plus or minus 100 ppm.

``events.txt``, where present, lists ``<time in ns, decimal> <event> <argument>``
for clock stops and returns, resets and reference loss, as the testbench manual
gives.
