.. ============================================================================
.. protocol_model.rst
.. Model checks of the precoder set protocol
.. ============================================================================

Precoder set protocol models
============================

1 Models
--------

The precoder set protocol is checked with two Murphi models.
``formal/set_messages.m`` works at the level of messages. Every beat, loader
step, prefetch, slot and base return is one atomic event, and all interleavings
of them are explored. ``formal/set_pipeline.m`` advances the loader, the lane
SRAMs, the lanes and the slot sequencer one core clock cycle per step, with the
sender's choice for that cycle as the only input. Both are run by
``make -f formal/model.mk model``, which generates each verifier with rumur,
compiles it with ``-O2 -mcx16``, runs it on 4 threads and fails on any error, on
a run that does not reach its verdict and on a run longer than five minutes.
The Debian package ``rumur`` must be installed.

Both models follow the interface specification for disabled carriers. The
sender sends the precoder beats and the layer beats of both carriers whether
they are enabled or not (Stream Mapper Interface, sections 4.6 and 5.2). Every
completion count starts at 0, a disabled carrier's lanes take every record, and
the reader takes the layer data of every stream.

The message model contains the following parts.

========================  ===================================================
Part                      Contents
========================  ===================================================
Sender                    Set headers (subband size, carrier 1 enable, PRE),
                          precoder beats, layer beats and closing headers in
                          any order the ordering rules allow. The sender
                          commits to its next beat and waits for its credit,
                          as a sequential sender does. After a closing header
                          it pauses either briefly or until the core is idle.
Ingress filter            Drop of every beat until the next set header after
                          a reset, then drop of each stream's layer beats
                          until resource block 0 of that header's symbol.
Precoder FIFO             Two credits. A set header waits at its head while
                          the free list is empty.
Layer buffers             One per carrier, one beat in flight per stream.
Loader                    Free list, token FIFO of three, completion count per
                          token and carrier, closed flag, record writes.
Lanes and sequencer       Shadow and active record per carrier, prefetch
                          target, slot index, hold on the last slots.
Resets                    One reset of the fh or the core domain at any point.
========================  ===================================================

The cycle model adds the timing and the SRAM traffic of the same tables.

========================  ===================================================
Part                      Contents
========================  ===================================================
Sender                    Up to three open symbols, as rule 6 of the ordering
                          rules allows. The set header of m+2 may come before
                          the last layer beats of m.
Loader                    One beat at a time. Full word write, read of the
                          shared word, merged write one cycle or more later.
                          The count of (fill set, carrier) becomes s+1 in the
                          cycle after the merged write.
Lane SRAM                 Written-for-this-set flags of words 0, 1 (both
                          halves) and 2 of every base, per carrier.
Port arbitration          A prefetch read takes the port, and a loader access
                          in that cycle waits.
Prefetch                  Two reads on consecutive cycles, shadow full two
                          cycles after the second read.
Sequencer                 Four-cycle slots. The active register takes the
                          shadow at the first slot of a subband. The head is
                          popped when the last slot starts.
Token return              The base enters the free list 4 cycles after the
                          last slot starts, and a set header sees it from the
                          next cycle (no bypass).
Published counts          Counts of the head and of the next token. Each count
                          is held with its token entry and shifts with the
                          pop, so the lanes see the new head's count in the
                          cycle after the pop.
Resets                    One reset at any cycle, after which the sender
                          restarts at its next set header.
========================  ===================================================

2 Sizes
-------

Both models use the smallest sizes at which the sets, the SRAM port and the
free list are contended. A carrier stands for its lane pair, because both
lanes of a pair take the same writes and reads on the same cycles. The sizes
are listed below.

==============================  =================  =================
Item                            set_messages       set_pipeline
==============================  =================  =================
Precoder set bases              3                  3
Carriers, lane pairs            2, 1 per carrier   2, 1 per carrier
Subcarriers per symbol          5                  4
Subbands per set                2 or 3 (size 3     2 (size 2)
                                or 2, last one
                                partial)
Symbol numbers                  modulo 3           modulo 3
Open symbols                    2                  3
Precoder class credits          2                  2
Layer beats in flight, stream   1                  1
PRE                             0 or 1             0 or 1
Carrier enables                 both               both, carrier 0,
                                                   none
Resets                          1 (fh or core)     1
State size (bits)               253                257
==============================  =================  =================

Three symbol numbers are enough in both models. At most three tokens are live,
and a stream can hold the first beat of m+3 only after the reader has taken
its last beat of m, because every stream sends every symbol and one beat is in
flight per stream.

In the message model both carriers are enabled in every checked symbol. While
every beat is sent, an enable changes no transition of the model. It only
selects the carriers whose records the data check requires to be fresh, so
the all-enabled run checks a superset of the states with carrier 1 disabled.
``DISABLE_1`` set to 1 lets the set headers disable carrier 1 and multiplies
the states by almost five (section 4).

3 Properties
------------

Every property below is an invariant or an error in the rule that would break
it. A message that the receiving state does not expect is an error.

===========  ================================================================
Property     Check
===========  ================================================================
Ownership    Every base is exactly once in the free list, in the token FIFO
             or draining. The loader writes only the tail token's base, never
             one held by another token, draining or with its last slot in
             flight, and only the record its count expects.
Data         Every slot uses, for each carrier, the record of the head set
             and of the slot's subband. For an enabled carrier that record
             was read after both of its words were written for that set.
Order        Tokens in the FIFO carry consecutive symbols and are consumed in
             header order. Precoder beats arrive in subband order for the
             fill set's symbol, and the reader takes layer beats of the head
             symbol in subcarrier order on every stream.
Deadlock     No reachable state is stuck (message model) or stutters with
             every successor equal to itself (cycle model).
===========  ================================================================

In the message model the sender commits to its next beat, a pause after a
closing header may last until the core is idle, and resets are counted. A
state in which nothing can fire is then a deadlock that a sequential sender
meets. In the cycle model the sender can idle in any cycle. Without input the
core settles within a bounded number of cycles and the sender runs out of
credits, so a state from which no symbol can complete leads to one whose every
successor is itself.

4 Results
---------

The figures below were produced by ``make -f formal/model.mk model`` on 4
threads. Both models pass.

===============  ============  ===============  ==========
Model            States        Rules fired      Time (s)
===============  ============  ===============  ==========
set_messages     10,487,185    42,746,914       69
set_pipeline     28,781,704    97,848,602       159
===============  ============  ===============  ==========

The message model with ``DISABLE_1`` set to 1 also passes, with 49,497,080
states and 200,703,362 rules in 333 s. It runs past the make target's limit
and is run with ``MODEL_LIMIT=600`` on the make command line.

Each model was seen to fail on a planted fault in a copy of its source, with
the verifier generated and compiled as the make target does.

=============  ==================================  ===========================
Model          Planted fault                       Result
=============  ==================================  ===========================
set_messages   The prefetch ignores the            ``slot uses a stale
               completion count.                   record`` after 9 rules,
                                                   879 states.
set_pipeline   ``RETURN_DELAY`` 1 (the base        ``free list holds a set
               returns one cycle after the last    whose last slot is in
               slot starts).                       flight`` after 54 cycles,
                                                   3,427,773 states, 16 s.
=============  ==================================  ===========================

The second fault is caught only with three open symbols. With two, the set
header that would take the returned base can be sent only after the last
layer beat of the next symbol, at least 12 cycles after the last slot starts,
so the return delay is never contended.

5 Left out
----------

The models leave out the items below. Each is covered elsewhere or does not
change the protocol.

* Beam identifiers and switch windows. Only PRE, the hold it causes, is kept.
* Four layers per carrier. One stream per carrier stands for the four, and
  the stream lead limit is one beat.
* The second lane pair per carrier and the latency of the precoder FIFO's
  clock crossing.
* The clock gating of a disabled carrier's lanes, which are woken only for the
  first slot of each subband. The lanes take the same records either way.
* In the message model, disabled carriers (see section 2), a third open
  symbol and the word-level SRAM (a record is written or not).
* In the cycle model, the ingress filter (the message model checks it), the
  change of subband size between symbols, the partial last subband and a
  symbol with carrier 1 alone. The sender does not commit there.

6 Findings and decisions
------------------------

The models fix the points below, and the loader and the testbench follow them.

=================================  ==========================================
Point                              Finding or decision
=================================  ==========================================
Disabled carrier                   Its precoder and layer beats are sent and
                                   consumed (ordering rules 2 and 4). A
                                   sender that omits them deadlocks the block
                                   at the first slot (case 1), so the rules
                                   are needed as stated. Its lanes keep their
                                   records in step and its slots leave with
                                   ``egress_valid`` low.
Ingress filter after a reset       Every stream waits for resource block 0 of
                                   the restart header's symbol, which arrives
                                   on every stream by rule 4 (case 2).
Published counts                   Each count is kept with its token entry
                                   and shifts with the pop. A copy one cycle
                                   behind the pop gives a stale record
                                   (case 5).
PRE against the layer buffers      The hold window, in subcarriers, must fit
                                   in what a stream can hold beyond the
                                   reader (case 3). The derivation follows
                                   the table.
Stream lead                        The lead limit is counted across the
                                   symbol boundary, as rule 5 states
                                   (case 4).
Closing header                     Sent after the last symbol's precoder
                                   beats. It does not end the drop after a
                                   reset.
Reset                              The layer buffers are emptied together
                                   with the precoder FIFO.
Token return                       A set header that waits on an empty free
                                   list takes the returned base 4 cycles
                                   after the last slot starts (case 6).
=================================  ==========================================

The largest PRE of 255 slots holds back the last 255 samples of each stream
while the block waits for the next set header, because the sender may send
that header after the last layer beat of the symbol. A stream holds 256
samples (128 words) in its layer buffer and two staged beats of 12 samples.
The reader stops at subcarrier 3,168 - 255 = 2,913, and the rest of the symbol
is 127 words after the word held in the reader. The last beat of the symbol
therefore finds 7 free words, one more than it needs, and the staging slots
are not used.

The return delay of 4 cycles is not needed by the SRAM, because the last read
of a set is the prefetch of its last record and the coefficient stage reads
only the active register. It is kept as stated.

7 Testbench cases
-----------------

Each counterexample met with the models is a testbench case, described below
as port traffic. Case 1 is reproduced with ``SEND_DISABLED`` 0 and
``DISABLE_1`` 1 in ``set_messages.m``, where the run stops with a deadlock
after 8 rules. Case 2 was met with a loader that starts a disabled carrier's
count at the set's subband count, which removes case 1. Case 3 is reproduced
with ``PREMAX`` 2 in ``set_messages.m`` (deadlock), case 5 with ``PUB_LAG`` 1
in ``set_pipeline.m`` (``slot uses a stale record``) and case 6 with
``RETURN_DELAY`` 1. Case 4 was met with a sender that counts the stream lead
within a symbol only.

=====  =================================  =====================================
Case   Port traffic                       Failure without the rule
=====  =================================  =====================================
1      Set header with carrier 1          A sender that omits carrier 1's
       disabled, then the precoder and    beats leaves its count at 0. Its
       layer beats of both carriers.      lanes never hold record 0 and the
       Carrier 1 leaves with              first slot never starts.
       ``egress_valid`` low.
2      ``fh_rst_n`` pulse after a set     A sender that omits carrier 1's
       header, one precoder beat and      beats leaves stream 1 waiting for
       resource block 0 of carrier 0.     resource block 0 of the restart
       The restart header disables        symbol, so every carrier 1 beat of
       carrier 1 and the one after        the next symbol is dropped and the
       enables both. Every stream sends   reader waits at slot 0.
       resource block 0 of the restart
       symbol. Repeat with
       ``core_rst_n``.
3      PRE at 255, and the set header     With PRE above what a stream holds
       of m+1 sent only after the last    beyond the reader (PRE 2 against one
       layer beat of m on all eight       beat in the model), the last layer
       streams.                           beat has no credit and the hold
                                          never ends.
4      Carrier 0's streams send the last  The reader waits for carrier 1's
       resource block of m and the first  last block while carrier 0's next
       of m+1 while carrier 1 still owes  beat has no credit, and a sequential
       the last block of m, at the lead   sender waiting on that credit never
       limit.                             sends carrier 1's block.
5      PRE at least 1, the set header of  The head is popped before m+1's
       m+1 sent while the last slots of   record 0 is written, and a prefetch
       m are held, and m+1's subband 0    in the next cycle reads it on the
       precoder beats following it on     old head's count (stale record in
       consecutive beats.                 the first slot of m+1).
6      Set headers of m+1 and m+2 and     With the base returned one cycle
       their precoder beats sent before   after the last slot of m starts, the
       the last layer beats of m, then    header of m+3 takes it while that
       the set header of m+3 right        slot is still in the coefficient
       after the last layer beat of m.    stage.
       The header waits on the empty
       free list.
=====  =================================  =====================================

Every case is checked on the first full symbol after it, including the
precoder used by each subband of each enabled carrier.
