mutants-release: control mutants by the design's own testbench
==============================================================

``signoff run`` with copies of the configuration that leave out the
clock-gate testbench, with ``--only lock,design,bench,mutants -j 4`` at
``patience`` 1, 4 and 16, on the RTL of commit f309ce6. A release counts
only the own testbench for the mutant bar, and ``--release`` cannot be
combined with ``--only``, so these copies stand in for it.

=========================  =============================  ==============
Benches counted            Control mutants caught         Own bench time
=========================  =============================  ==============
own and clock-gate         20 of 20                       10.7 s
own only, patience 4       13 of 20 (bar 14)              11.2 s
own only, patience 1, 16   13 of 20                       10.9 s, 12.1 s
=========================  =============================  ==============

Each of the seven survivors holds a clock-gate enable or its reset value on.
None of them can be seen at a port, in any cycle, valid or not:

======  ==============================================================
Mutant  Why no port sees it
======  ==============================================================
90      Group 2's ``read_valid_next`` held at 1 after reset reads the idle
        bank and keeps the capture, backward and decoder gates open. Writes
        still win at the bank pins, and every extra load is overwritten
        before the first output beat.
99      Group 0 lane 7's backward-engine gate held open. The engine's start
        value is cleared at the start of every pass, and after the window
        closes its output reaches the decoder only for symbols that are
        never output.
100     Group 3 lane 7's ``decode_request`` stuck at 1. The decoder refills
        long before beat 0, and the output register loads only on beats.
101     Group 3 lane 7's input gate held open. ``held`` also loads in idle
        cycles, but the engine reads it only in the cycle after an accepted
        transfer.
103     Group 1 lane 0's ``decoding`` resets to 1. The decode gate stays open
        one cycle longer after reset, and those values are flushed before
        any beat.
104     Group 0 lane 1's ``sample_load`` stuck at 1, as for 101. A disabled
        lane still outputs 0.
108     Group 1 lane 4's backward ``active`` stuck at 1, as for 99.
======  ==============================================================

The clock-gate testbench catches all seven. The command's proof, which should
set such mutants aside, shows a difference in its quick combinational check
and then runs ``prlimit --cpu=20 --core=0 yosys-abc ... dprove -r -m -j -F 2
-V 0 -A 8 -E 500`` on the 110,000-cell miter. All seven proof logs are empty:
the job is cut off at 20 s of CPU before it prints anything, at every
``patience`` tried, so ``patience`` does not scale this time-out. The
release bar therefore stays unmet, as a limit of the command.

Weaknesses of the own testbench noted on the way: it cannot see gate enables
by construction, it checks ``scan_out`` only for unknown bits, it accepts
either the held value or 0 in the 3 cycles around the fall of ``rst_n``, it
checks the STATUS flags against windows of allowed values, each run uses one
fixed seed, and the idle run never carries a segment first.

Rerun with signoff 1.6d
-----------------------

The same copy of the configuration without the clock-gate testbench, with
``--only lock,design,bench,mutants -j 4`` at ``patience`` 4, was run again on
2026-12-24 with the installed signoff 1.6d, on the same RTL. The result is
unchanged::

    FAIL  mutants      1 of 2 items passed, 514 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The same seven survivors remain, and each proof job is still started as
``prlimit --cpu=20 --core=0 yosys-abc -c '... dprove -r -m -j -F 2 -V 0 -A 8
-E 500'`` and leaves an empty log. The release bar on control mutants
therefore stays unmet as a limit of the command.
