.. ============================================================================
.. r14_clean_rebuild.rst
.. Second clean rebuild of the power work, stopped at the ECO stage
.. ============================================================================

==========================================================
r14: second clean rebuild, setup missed after routing
==========================================================

1. Run
======

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
4cc1f30 with an empty build folder. The ECO stage failed its routed check, so
no final layout was written and every later step failed with it. The sign-off
command did not run on a layout, and the record was not renewed.

2. Report
=========

The router's extraction after the ECO stage::

    FAIL  route_slack_ss_max         -22.7 ps
    u_precoder_loader.beat_q[76]$_DFFE_PP_/D   655.7  678.4  -22.7 (VIOLATED)
    g_lane[4].u_lane.u_product.p_i[27]$_DFF_P_/D  926.7  942.1  -15.4 (VIOLATED)

Hold (+5.4 ps at FF), limits and router violations passed.

3. Cause and next step
======================

The worst path is the one of record r10: the ``core_rst_n`` pin through the
test bypass of the reset synchronizer into the precoder loader's beat
registers, bounded to one period from the pin. The tree stage's repair goes by
the worst end and stops on it, which leaves lane product paths that met at
placement at -15 ps. The RTL change of commit 4d9b84e changed the netlist, and
with it the placement that had met in run r13. The same build without the kept
port buffers read -17.8 ps on the same path, so they are not its cause.

The miss stands in ``signoff/pending``. The next step is to take the reset
path out of the repair's way, for example by placing the loader's reset
logic at the reset entry or by registering the reset into the loader, and
to run the clean rebuild again.

Note that a stage's input stamp is taken from the DEF of the stage before,
which does not hold the database's keep flags, so a change of those flags
alone did not rerun the tree stage in the working build until its stamp was
removed by hand. The clean rebuilds are not affected.
