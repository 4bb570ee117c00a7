Planted faults
==============

CI plants faults into copies of the repository and fails unless the project's own
checks catch each one. The faults are listed in ``tests/faults/table.txt``, one row
per fault, and the table is committed before it is run. A script draws the lines
and picks each fault from a fixed list of operators, so no line or fault is chosen
by hand.

Rows
----

Each row is a block of ``key: value`` lines.

============  ======================================================================
Field         Content
============  ======================================================================
``id``        ``F`` and a number, never reused
``file``      the file the fault is planted in, relative to the repository
``operator``  the operator that made the fault (see below)
``anchor``    the original line, without its indentation
``fault``     the line that replaces it, empty when the line is removed
``check``     the command, run from the top of the copy, that must fail
``status``    ``active``, or ``equivalent`` for a fault shown to change nothing
``note``      why the row is equivalent, or any other remark
============  ======================================================================

The fault is planted by text, not by line number. The one line of the file whose
text, stripped of surrounding white space, equals the anchor is replaced by the
fault with the old line's indentation. A row whose anchor is found no time or more
than once is a broken row and fails the run.

Drawing rows
------------

``tests/faults/targets.txt`` lists the files that rows may be drawn from, each with
the check that must catch a fault in it. An RTL file is listed only when it holds
real logic and is exercised by a unit testbench that passes on the clean tree. The LPF is checked by the pin checker (``scripts/check_pins.py``).

.. code-block:: sh

   python3 scripts/faults/draw.py --seed 3 --count 2 --file rtl/top/reset_ctrl.v

The script picks, with the given seed, a file, then a line of that file, then one
of the operators that apply to the line, then one of that operator's results. A
line is a candidate when its text occurs once in its file, no row has it yet and
an operator applies. Comments, declarations and loop headers are skipped. Lines
that the check plants its own fault on are skipped as well, because the check would
then fail for its own reason. The new rows are appended to the table after a
comment line that gives the seed. Existing rows are never rewritten or removed by
the script.

Operators
---------

=========================  ==========  =================================================
Operator                   Applies to  Change
=========================  ==========  =================================================
``invert-condition``       RTL         the condition of an ``if`` is inverted
``swap-equality``          RTL         ``==`` becomes ``!=``, or the reverse
``swap-relational``        RTL         ``<`` and ``<=``, ``>`` and ``>=`` are swapped in an
                                       ``if`` condition
``swap-logic``             RTL         ``&&`` becomes ``||``, or the reverse
``change-constant``        RTL         a literal outside a range or width changes by one
``shift-bit-index``        RTL         a constant bit-select index moves by one
``drop-term``              RTL         one term of a sum or XOR is dropped
``hold-register``          RTL         a nonblocking assignment keeps the old value
``stuck-reset-value``      RTL         in a reset branch, a value of zero becomes all
                                       ones and any other value becomes zero
``site-wrong-bank``        LPF         a ``LOCATE`` moves to the first free ordinary
                                       pin of a bank with another VCCIO
``site-not-clock``         LPF         a clock input moves to the first free ordinary
                                       pin of its own bank
``change-io-type``         LPF         an ``IO_TYPE`` takes another voltage
``change-frequency``       LPF         a ``FREQUENCY`` falls to 80 percent
``remove-line``            LPF         a ``LOCATE`` or ``IOBUF`` line is removed
``change-device-option``   flow        the nextpnr speed grade, device or package
                                       changes
``change-clock-target``    flow        a clock target of the flow falls to 80 percent
=========================  ==========  =================================================

Running
-------

.. code-block:: sh

   python3 scripts/faults/run.py

The script copies the repository, without ``build`` and ``.git``, into
``build/faults/<id>/`` for every active row and into ``build/faults/clean/<n>/``
for every distinct check. It plants each fault in its own copy and never writes to
the working tree. A planted RTL file must still be read by ``yosys read_verilog``
and a planted shell script must pass ``bash -n``. Every check is then run once on a
clean copy, where it must pass, and once on each copy with a fault, where it must
fail. All runs go in parallel, and each check's output is kept in
``build/faults/<id>.log``. Because the copies have no history, the checks run with
``MAC_EQUIV_REPO`` set to the working tree, from which the equivalence proof of
``mac_tx`` reads the former RTL.

One line is printed per row:

=================  ===========================================================
Result             Meaning
=================  ===========================================================
``caught``         the check failed with the fault in place
``NOT CAUGHT``     the check passed with the fault in place
``broken row``     the anchor was not found exactly once, the fault is not what
                   the operator makes of the anchor, or the copy does not build
``no baseline``    the check fails on a clean copy, so the row proves nothing
``timeout``        the check ran past the time limit (1800 s by default)
``equivalent``     listed and not run
=================  ===========================================================

The script exits non-zero unless every active row is caught, every check passes on
a clean copy, and at least three rows are caught, one of them in the constraints or
flow settings. It also refuses a table that differs from the committed one, so that
no row is added or dropped after its result is known. ``--allow-uncommitted`` lifts
that rule for work on a draft table, and ``--only F003`` runs one row. The machinery
has its own tests in ``tests/faults/``, which plant rows that must come out as
caught, not caught, broken and without a baseline.

Rows that follow a line
-----------------------

A row follows its line by text, so a line that moves, or whose indentation changes,
keeps its fault with no edit. When the line is rewritten or a signal on it is
renamed, the run reports a broken row. The anchor is then updated by hand to the new
text, and the fault to what the same operator makes of it:

.. code-block:: sh

   python3 scripts/faults/draw.py --show swap-equality "if (gap == LOSS_CYCLES[8:0])"

The run checks that the fault follows from the anchor by the row's operator. For the
two ``LOCATE`` operators only the form is checked, because the free pin they choose
depends on the rest of the file.

A row leaves the table only when its fault does not build or the logic it was
planted in is deleted. A fault that is shown to change no behaviour stays in the
table with status ``equivalent`` and a note giving the reason, and another row is
drawn from the same files to replace it. A fault that is not caught and is not
equivalent stays active and fails CI until a check catches it.

Files not drawn from
--------------------

Flow scripts are not drawn from yet. The only checks that run them, synthesis and
packing, take far longer than the three minutes that the fault run is given in CI.
The rewriter (``rtl/egress/``) is not listed either, because its unit testbench
took 12.5 minutes and failed its two clock-stop cases on the clean tree when the
rows were drawn, so a row there would have had no baseline. The I/O wrappers,
``time_unit`` and ``olinda_top`` hold wiring and vendor cells, not logic that a
unit testbench checks.

Current table
-------------

Results of ``make faults`` (``python3 scripts/faults/run.py``) at commit 51d58af,
30 s on 15 cores.

====  =================================  =====================  =========================  =====  ===========
Row   File                               Operator               Check                      Time   Result
====  =================================  =====================  =========================  =====  ===========
F001  ``constraints/olinda.lpf``         ``remove-line``        ``scripts/check_pins.py``  0 s    caught
F002  ``constraints/olinda.lpf``         ``remove-line``        ``scripts/check_pins.py``  0 s    caught
F003  ``rtl/top/reset_ctrl.v``           ``invert-condition``   ``tb/unit/top/run.sh``     5 s    caught
F004  ``rtl/top/reset_ctrl.v``           ``stuck-reset-value``  ``tb/unit/top/run.sh``     4 s    caught
F005  ``rtl/mac/crc32_byte.v``           ``drop-term``          ``tb/unit/mac/run.sh``     5 s    caught
F006  ``rtl/mac/tx_buffer.v``            ``hold-register``      ``tb/unit/mac/run.sh``     9 s    caught
F007  ``rtl/regs/counter_ram.v``         ``hold-register``      ``tb/unit/regs/run.sh``    26 s   caught
F008  ``rtl/regs/reg_bus.v``             ``change-constant``    ``tb/unit/regs/run.sh``    9 s    caught
F009  ``rtl/lookup/sid_lookup.v``        ``hold-register``      ``tb/unit/lookup/run.sh``  10 s   caught
F010  ``rtl/time/time_arrival_queue.v``  ``hold-register``      ``tb/unit/time/run.sh``    24 s   caught
F011  ``rtl/time/time_arrival.v``        ``stuck-reset-value``  ``tb/unit/time/run.sh``           equivalent
F012  ``rtl/time/time_dist.v``           ``hold-register``      ``tb/unit/time/run.sh``    24 s   caught
====  =================================  =====================  =========================  =====  ===========

The first run, before the table was committed, took 902 s. The clean lookup and
register testbenches then took 891 s and 511 s, and with F006 in place every seed
of the link-layer testbench ran to its 5 ms watchdog. Those testbenches now run in
16 to 27 s, and a link-layer seed stops 200 ns after its first error.

F011 was not caught when it was first run. It is equivalent, because ``stamp_ns`` is loaded
on every clock, and the first push into an arrival queue comes at least four clocks
after the reset ends, so its reset value never reaches a queue entry or an output.
F012 was drawn to replace it.

F007 was drawn on the clear register of ``counter_rows``, which held the link
counters. Those counters moved into ``counter_ram``, so the row follows the same
register there (``r_clear``). Its result above is from ``scripts/faults/run.py
--only F007`` at commit 9646aff, with the clean register testbenches passing in
162 s. The other rows were not run again.
