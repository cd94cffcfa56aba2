===================================
Equivalence of the top with its RTL
===================================

The sign-off command's rtl check of ``rme_top`` has passed since R5 with the
note "not a full proof: 95 of 24239 compare points rest on 20000 random
cycles". A whole sign-off run of the top on the synthesized netlist of R9's
layout (SHA-256 7ae923ec...) lists the 95 points in its rtl folder, all of
them registers of the cosine window ``u_postproc.u_window``. They are bits
of the partial products of its multiplier slices and of the sums after
them, as the following table shows.

=====================================  ====  ==================================
Registers                              Bits  Content
=====================================  ====  ==================================
``weight_low_2``, ``_middle_2``,       26    slices of w[i] * w[j]
``_high_2``
``loss_low_4``, ``loss_middle_4``      5     slices of a * (2^16 - W)
``scaled_low_6``, ``_second_6``,       45    slices of x * k
``_third_6``
``result_7``                           19    rounded and scaled sum
=====================================  ====  ==================================

The own check ``make equiv-top`` (commit 8ab58c6, with the script of commit
5ce5579) proves that netlist equal to the RTL with the equivalence tool. The
eight tiles are black boxes on both sides and the nine SRAMs are read from
their Liberty view, so both are compared at their pins. ``scan_en`` is held
at 0 and the scan outputs are compared. The registers are not paired one to
one. The tool compares the outputs and block pins and finds the relation
between the registers itself, so the window's registers are proved through
every output and block pin that they reach. Winkle-RME own checks, section 6,
gives the settings and the fault.

1. Proof
========

The check ran on commit 8ab58c6 as the sign-off target calls it::

    make --no-print-directory equiv-top CHECK_STAGE=final/final SCAN_STAGE=final/final THREADS=6

It passed in 7.6 s of wall time, 6.4 s of it in the proof and the rest in
writing the reference. The top's synthesized netlist was not cut into
parts. Its summary lines read as follows.

.. code-block:: text

   equiv: the reference holds x, compared as free, see .../equiv/rme_top/in/ref.findings
   equiv: 3440 compare points (110 outputs and 3075 block pins among them), 0 differences, 6.4 s
   equiv: exit 0 (equivalent)

The same command passed alike on commit dafc097, whose script differs in
its summary line and in the exit of a proof without ``PLATFORM_DIR``. The x
of the reference are the defaults of its case selections. They stay free,
so the pass holds for any value they take. The two checks are compared in
the following table. The compare points are counted in
different ways, because the sign-off command pairs every register and the
own check compares ports and block pins.

==================  ======================================  ==========================
Figure              Sign-off rtl check                      Own check ``equiv-top``
==================  ======================================  ==========================
Compare points      24,239                                  3,440
Undecided           95, in ``u_postproc.u_window``          0
Window registers    on 64 random runs of 20,000 cycles      proved
Wall time           757.4 s                                 7.6 s
==================  ======================================  ==========================

2. Fault
========

The fault run proves a copy of the netlist in which the cell at the data
input of ``u_postproc.u_window.loss_low_4[16]`` takes the other function::

    make equiv-top THREADS=6 EQUIV_BREAK=1

It failed with exit 2 after 435.7 s, as the following lines show. The tool
found no relation between the registers within its budget and gave no
answer, and its diagnosis named the swapped cell and ``loss_low_4[16]``, at
which the two designs part.

.. code-block:: text

   equiv: breaking \u_postproc._12346_ (XNOR2x2_ASAP7_75t_SL to XOR2x2_ASAP7_75t_SL) before u_postproc.u_window.loss_low_4[16]
   equiv: 0 compare points (110 outputs and 3075 block pins among them), 0 differences, 434.3 s
   equiv: exit 2 (not proved)

A run of the same copy before the commit, with the same script but for its
summary line, failed alike after 510.6 s.

3. Not run and open
===================

* The whole ``make signoff`` was not run. The own check ran alone, with the
  settings of the sign-off target, on the netlist of the existing build.
* The fault ends as no answer (exit 2), not as a difference found (exit 1).
  The flipped bit moves the window's gain by one step, but a trace from it
  to a port passes through the whole pipeline of a map, which the search
  does not reach. The
  check fails on it, as it fails on every exit but 0.
* The registers are free. A change in a register that reaches no output and
  no block pin is not seen.
* With two clocks, glitches on clocks and resets are not looked for.
* Only the synthesized netlist of the top is proved. ``make ci`` proves the
  tile's netlist after global placement, and no netlist of the top after
  placement is proved.
* ``make ci`` does not run the check.
