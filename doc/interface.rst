Interface specification
=======================

The rake demodulator takes despread E-DPDCH symbols of 32 users on eight
symbol streams at its west edge and delivers four max-log LLRs per 16QAM code
symbol on two LLR streams at its east edge. It runs on ``clk`` (8.68 ns) and is
configured through a byte-wide register ring on ``clk_ring`` (50 ns). This
document gives everything that you can see at the ports and in the registers,
cycle by cycle, so that you can verify the block from it. The reference model
in ``model/`` implements exactly these rules.

Numbers are two's complement unless called unsigned. ``>>>`` is an arithmetic
shift right (rounding toward minus infinity), ``sat<N>(x)`` clamps ``x`` to the
range of an ``N``-bit signed number and ``usat<N>(x)`` to ``0 .. 2**N - 1``.

Ports
-----

Top level ``rake_top``.

==================== ===== ===== ======= ==========================================
Port                 Dir   Width Edge    Function
==================== ===== ===== ======= ==========================================
``clk``              in    1     west    main clock, 115.2 MHz (8.68 ns)
``rst_n``            in    1     west    reset of the ``clk`` domain, active low
``sym_valid``        in    8     west    one valid bit per symbol stream
``sym_data``         in    320   west    stream ``s`` on bits ``40*s+39 .. 40*s``
``llr_valid``        out   2     east    one valid bit per LLR stream
``llr_data``         out   64    east    stream ``j`` on bits ``32*j+31 .. 32*j``
``clk_ring``         in    1     north   ring clock, 20 MHz, asynchronous to ``clk``
``rst_ring_n``       in    1     north   reset of the ``clk_ring`` domain, active low
``ring_in_valid``    in    1     north   ring byte valid
``ring_in_data``     in    8     north   ring byte
``ring_out_valid``   out   1     north   ring byte valid
``ring_out_data``    out   8     north   ring byte
``scan_en``          in    1     south   scan shift enable
``test_mode``        in    1     south   test mode
``scan_in``          in    20    south   scan chain inputs
``scan_out``         out   20    south   scan chain outputs
==================== ===== ===== ======= ==========================================

Every output is driven straight from a register. In functional mode
``scan_en`` and ``test_mode`` must be 0.

Slice ``rake_slice`` (four instances, ``u_slice_0`` to ``u_slice_3``).

==================== ===== ===== ======= ==========================================
Port                 Dir   Width Edge    Function
==================== ===== ===== ======= ==========================================
``clk``, ``rst_n``   in    1     west    as at the top
``clk_ring``,        in    1     west    as at the top
``rst_ring_n``
``sym_valid``        in    2     west    streams ``2i`` and ``2i+1`` of the top
``sym_data``         in    80    west    stream ``t`` on bits ``40*t+39 .. 40*t``
``cmb_phase``        in    1     east    slot phase from the top
``cmb_valid``        out   1     east    combined symbol valid
``cmb_data``         out   58    east    combined symbol, see below
``cmb_idle``         out   8     east    one bit per user, 1 while the user is idle
``ring_in_valid``,   in    1, 8  north   ring from the previous node
``ring_in_data``
``ring_out_valid``,  out   1, 8  south   ring to the next node
``ring_out_data``
``scan_en``,         in    1, 1  south   as at the top
``test_mode``
``scan_in``          in    4     south   scan chain inputs
``scan_out``         out   4     south   scan chain outputs
==================== ===== ===== ======= ==========================================

Slice ``i`` takes top streams ``2i`` (its stream 0) and ``2i+1`` (its stream 1).
Its users 0 to 7 are users ``8i`` to ``8i+7`` of the block.

Clocks, cycles and resets
-------------------------

A cycle of ``clk`` is the interval that ends at a rising edge. An input value
"in cycle ``k``" is sampled at rising edge ``k``. An output "in cycle ``k``" was
launched by rising edge ``k-1``. Latencies in this document count cycles from
the cycle in which a value is at an input to the cycle in which the result is
at an output.

Each level has its own reset synchronizers. ``rst_n`` is asserted
asynchronously. When it rises before rising edge ``k``, the ``clk`` logic of
every level leaves reset so that registers take their first new value at
edge ``k+2``: the synchronizer's second flop goes high at edge ``k+1``. The
same holds for ``rst_ring_n`` and edges of ``clk_ring``. Every level leaves
reset at the same edge only when the release meets the recovery time of
edge ``k`` and the removal time of edge ``k-1`` at the first flop of all five
synchronizers. The block's own constraints do not check this, so the chip
must (Integration notes, Resets). A level whose synchronizer takes the
release one edge later leaves reset one edge later. While a domain's
logic is in reset its ports accept nothing: ``sym_valid`` and ring bytes are
ignored, and all outputs of the domain are 0.

A reset of one domain alone leaves the other domain's state as it was:

* ``rst_n`` clears the finger and user states, the estimates, the settings
  (back to their reset values), the status counters, the pipelines, the top's
  phase register, the pending scale writes and a scale write that waits for
  the pending register. SRAM contents and the ring ports' read data are
  kept.
* ``rst_ring_n`` clears the ring nodes' byte pipelines, read buffers and
  requests. The held direction, address and data of a transfer are not reset.
  The ``clk`` side keeps a write that it has taken until it has carried it
  out, and a read that the reset cuts is dropped.

Each level also has a reset synchronizer on ``clk_ring`` that ``rst_n``
asserts at once and that releases two ``clk_ring`` edges after ``rst_n``
rises. Its output is the ready bit of the level's ring node. A node answers
busy to every write, and to every read that misses its read buffer, that it
decides from the first ``clk_ring`` edge after ``rst_n`` falls up to and
including the second ``clk_ring`` edge after ``rst_n`` rises, and starts no
transfer for them. From the third edge after the rise it takes frames as
usual, or from the fourth when the synchronizer's first flop misses the rise
at the first edge. The ``clk`` logic leaves reset within two ``clk`` edges
of the rise (17.4 ns at 115.2 MHz, three edges when its synchronizer misses
the first), and the second ``clk_ring`` edge comes at least one ``clk_ring``
period (50 ns) after the rise, so a node never takes a transfer before the
``clk`` logic can carry it out as long as the ``clk_ring`` period is longer
than three ``clk`` periods.

A ``clk_ring`` edge that comes with the fall of ``rst_n`` itself, before the
reset has cleared the ready bit, still sees the node ready. The frame that
the node decides there can leave done or busy, and its request need not
agree with the status bit, because the fall is not synchronized to
``clk_ring``. A frame decided at an earlier edge is taken as usual.

A transfer that a node started before the reset and that the ``clk`` side
had not taken waits for the end of the reset and is carried out as a new
request, in cycle ``k+4`` at the earliest. So is a transfer whose
acknowledge the reset clears before the ring side's first synchronizer flop
has taken it. A write carried out just before the reset is then written
once more and holds its value over the reset, and a read returns the value
after the reset (64 for a gain factor). Once the ring side has taken the
acknowledge, the transfer is over, and a read returns the value that was
read before the reset.

Symbol streams
--------------

A stream word is 40 bits, valid in every cycle in which its ``sym_valid`` bit
is 1.

======= ======== ============================================================
Bits    Field    Meaning
======= ======== ============================================================
31:0    data     samples (symbol word) or channel estimate (pilot word)
34:32   user     user 0 to 7 of the slice
37:35   finger   finger 0 to 7 of the user
38      pair     symbol word: 0 for the SF2 codes, 1 for the SF4 codes.
                 Pilot word: the slot parity
39      kind     0 symbol word, 1 pilot word
======= ======== ============================================================

A symbol word holds one 8-bit I and Q sample for each of two codes: bits 7:0
and 15:8 are I and Q of the first code, bits 23:16 and 31:24 I and Q of the
second. The SF2 pair carries codes 0 and 1, the SF4 pair codes 2 and 3.

A pilot word holds the finger's channel estimate for the slot that it starts:
I in bits 15:0 and Q in bits 31:16. The slice keeps ``sat12`` of each as the
finger's seed. Its pair bit is the parity of the slot number, so that a finger
that has lost pilots rejoins its user at the right slot.

Stream 0 of a slice carries fingers 0, 1, 4 and 5 of every user, and stream 1
fingers 2, 3, 6 and 7 (finger bit 1 equals the stream). A word on the wrong
stream is dropped and counted as a sequence error.

Order of a finger's words
~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is 2,560 chips and carries 1,920 symbol words per finger, numbered by
the word index ``n`` from 0 to 1919. The pilot word comes before word 0. Word
``n`` belongs to the SF4 pair when ``n mod 3 = 2`` and to the SF2 pair
otherwise: over every 4 chips a finger sends two SF2 words and one SF4 word,
and an SF2 word and an SF4 word complete on the same chip.

Fingers of one user may be up to 40 chips (30 words) apart. The despreader
must deliver each word at most 20 cycles after the chip on which it
completes. The forced read below depends on this bound in two ways: word
``n`` of a lagging finger must arrive at most 20 cycles after word ``n+30``
of the finger that leads its user, and word ``n+32`` of a finger must arrive
at least 41 cycles after its word ``n+30``.

A stream carries one word a cycle, so the bound cannot hold when more than 21
words of one stream complete on the same chip. When every finger of every
user of a slice completes on the same chips, a stream takes 64 words on each
chip on which an SF2 and an SF4 word complete, and in chip order the last of
them leaves 63 cycles after its chip. At a slot boundary the pilots of the
next slot come on the same chip as the last two words, which makes 96 words
and 95 cycles. The block reads such bursts in full as long as no finger leads
its user by more than 38 chips (37 chips at a slot boundary) and no mapped
finger stops. Beyond that, a burst can force reads of fingers that are within
the 40-chip spread, and it can bunch the words of a forced user's leading
finger so that word ``n+32`` overwrites word ``n`` before the forced read,
which the overflow counter counts. The integration notes say what the
despreader must do about it.

Deskew buffer
-------------

Each slice holds four two-port SRAMs of 512 words of 32 bits. SRAM ``k`` holds
fingers ``k`` and ``k+4`` of every user: word index ``n`` of finger ``f`` of
user ``u`` is written at address ``{u, f[2], n mod 32}`` of SRAM ``f mod 4``.
Each finger therefore has a ring of 32 words. Stream 0 writes only SRAMs 0 and
1, and stream 1 only SRAMs 2 and 3, so writes never wait.

Finger state
~~~~~~~~~~~~

Each of the 64 fingers of a slice has this state. All of it is cleared by
``rst_n``.

=========== ===== ===========================================================
Field       Bits  Meaning
=========== ===== ===========================================================
``sync``    1     a pilot has been accepted and no sequence error since
``par``     1     slot parity from the last pilot
``cnt``     11    symbol words written since the last pilot (0 to 1920)
``ph``      2     ``cnt mod 3``
``ahead``   1     the finger has started the slot after its user's read slot
``old``     1     the finger's words are from a slot that the user has left
``seed``    24    I and Q of the last pilot, 12 bits each
=========== ===== ===========================================================

A word is accepted when it is valid, its slice is out of reset and it is on
the right stream. For an accepted word of finger ``f`` of user ``u``:

* Pilot word: ``seed`` takes the estimate, ``par`` the pair bit, ``cnt`` and
  ``ph`` become 0, ``sync`` 1 and ``old`` 0. ``ahead`` becomes 1 if user ``u``
  is running, the pair bit differs from the user's read parity ``rpar``, and
  the finger had written the whole slot being read (before the pilot ``sync``
  was 1, ``old`` 0, ``par`` equal to ``rpar`` and ``cnt`` 1920); else 0. A
  finger that lost words of the slot being read thus counts as missing for
  the rest of that slot and as current from the next. In the cycle in which
  the user's reader moves to a new slot, ``rpar`` in both conditions is the
  new parity, and ``sync``, ``old``, ``par`` and ``cnt`` are the finger's
  values at the start of the cycle, before the move marks it. If user ``u``
  is idle, the pilot starts it (see User state).
* Symbol word with ``sync`` = 0: dropped.
* Symbol word with ``sync`` = 1 whose pair bit differs from ``(ph = 2)``, or
  that arrives with ``cnt`` = 1920: dropped, ``sync`` becomes 0 and the
  sequence error counter counts once.
* Other symbol words: written at index ``cnt``, then ``cnt`` counts up and
  ``ph`` steps modulo 3. If user ``u`` is running and the finger's ``old`` is
  0, the overflow counter counts the word when it replaces a word that the
  reader has yet to read, under the conditions below.

With ``n`` the index at which the word is written, the overflow condition
depends on the finger's flags:

* ``ahead`` = 1: ``n + 1920 >= ridx + 32``.
* Rejoined (``ahead`` = 0, ``par`` differing from ``rpar``): ``n >= 32``. The
  finger writes the next slot and gives no word of the slot being read, so
  only a word that replaces one of its words of the next slot is counted.
* Otherwise: ``n >= ridx + 32``.

Take ``n + 1`` in place of ``n`` for a finger 4 to 7 that is in ``C`` of a
pick of its user with ``rcode`` 1 in the previous cycle. That pick has
already stepped ``ridx``, but its read of the second half is at the SRAM in
the cycle of this word's write (Slice timing), so the word replaces the one
that the read takes. An old finger is never read, and its words are not
counted.

Every accepted word of a user clears that user's idle timer. This includes
pilots and the symbol words that are then dropped (``sync`` 0 or a sequence
error). A word on the wrong stream is not accepted and leaves the timer as
it was.

The state changes at the rising edge that ends the cycle after the word was
at the port (the input register holds the word for one cycle). The SRAM write
happens at the following edge, from registers at the SRAM pins.

User state and readiness
~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 8 users of a slice has a read state.

=========== ===== ===========================================================
Field       Bits  Meaning
=========== ===== ===========================================================
``run``     1     the user is running; 0 (idle) after reset
``rpar``    1     parity of the slot being read
``ridx``    11    word index being read
``rcode``   1     0 for the first code of the word, 1 for the second
``idle``    17    cycles since the user's last accepted word
``wait``    3     cycles until the user may start another slot
``force``   5     cycles for which the user has been led but not ready
=========== ===== ===========================================================

For finger ``f`` of a running user, with the user's active finger map ``M``:

* ``pos(f) = cnt + (ahead ? 1920 : 0)``
* ``has(f)`` is 1 when ``sync`` is 1, ``old`` is 0, and either ``ahead`` is 1 or
  ``par = rpar`` and ``cnt > ridx``.
* ``rejoined(f)`` is 1 when ``sync`` is 1, ``old`` is 0, ``ahead`` is 0 and
  ``par`` differs from ``rpar``. Such a finger took the pilot of the next slot
  without having written the whole slot being read, so it has no word of that
  slot left to give.
* ``ready`` is 1 when ``M`` is not 0 and ``has(f)`` or ``rejoined(f)`` is 1 for
  every ``f`` in ``M``.
* ``lead`` is 1 when some ``f`` in ``M`` has ``sync`` 1, ``old`` 0, and
  ``cnt + (par = rpar ? 0 : 1920) > ridx + 30``. A finger of the other
  parity counts its words from the next slot, whether it is ahead or has
  rejoined.

A user starts (``run`` becomes 1) on a pilot of any of its fingers while it is
idle: ``rpar`` takes the pilot's parity, ``ridx`` and ``rcode`` become 0, and
every finger of the user except those whose pilot with that parity is accepted
in the same cycle gets ``old`` = 1. When the user has had no accepted word for
76,800 cycles (one slot period), ``run`` becomes 0 and the user is idle:
the idle timer of a running user becomes 0 at every edge that ends a cycle
with an accepted word of the user and counts up at every other edge, and the
edge at which it would reach 76,800 clears ``run`` and the timer instead.
The user is therefore idle from the 76,800th edge after the edge that ended
the cycle of its last accepted word, and a word accepted in the cycle that
ends at that edge keeps it running.

All conditions in a cycle are taken from the state at the start of the cycle,
with one exception: a pilot accepted in the cycle in which its user's reader
moves to a new slot uses the new ``rpar`` (Finger state), and its changes to
its own finger win over those of the move.

Settings
~~~~~~~~

Each user has a gain factor ``G`` (8 bits unsigned, reset 64) and a finger
map ``M`` (8 bits, bit ``f`` maps finger ``f``, reset 0xFF). A ring write goes
to a shadow copy. The active copy takes the shadow at the edge that ends the
cycle in which the user's reader moves to a new slot, and in every cycle in
which the user is idle. The scheduler reads the active copies at the pick.

On a clean channel the estimate settles at ``256 c / G`` (Decision-directed
update), where ``c`` is the finger's channel in sample units per unit of the
16QAM levels. Choose ``G`` for the sample level so that this value fits in 12
bits, that is ``G > |c| / 8`` on each axis. With ``G`` = 0 the reference ``R``
is 0, so the slicer decides every axis as an outer level by its sign alone,
and the update has no restoring term. Each contributing finger's estimate
then grows by ``(256*p) >>> 10`` at every symbol until it saturates, and the
LLRs are of no use. Set ``G`` = 0 only for a user whose LLRs you discard.

Scheduler
~~~~~~~~~

A slice starts user slots only in cycles in which its registered copy of
``cmb_phase`` is 1, which is every second cycle. In such a cycle it picks one
user among the candidates: a user is a candidate when it is running, its
``wait`` is 0 and it is ready or forced. Forced users (``force`` = 24) go
first, and within a class the pick is round robin. The search starts at the
user after the one picked last. After reset it starts at user 0, so user 0
goes first if it is a candidate.

At the pick, for the picked user:

* the slot takes the user, ``ridx``, ``rcode``, ``G``, the contributing mask
  ``C = M & has`` over the eight fingers, and the seed flag, which is 1 when
  ``ridx`` = 0 and ``rcode`` = 0;
* ``wait`` becomes 7, and counts down by one each cycle to 0, so the user's next
  pick can come 8 cycles later at the earliest;
* if ``rcode`` is 0 it becomes 1. Otherwise ``rcode`` becomes 0 and ``ridx``
  counts up. After index 1919 the reader moves to a new slot: ``ridx`` becomes
  0, ``rpar`` flips, every finger of the user whose ``par`` equals the new
  ``rpar`` gets ``ahead`` = 0, and every other finger gets ``old`` = 1;
* the missing finger counter counts once if ``C`` differs from ``M``, and the
  forced read counter counts once if the user was not ready. Both change at
  the end of the pick cycle.

``force`` counts the cycles in which the user is running, led and not ready,
up to 24. At each edge it becomes 0 if the user was picked in that cycle
with ``rcode`` 1, which includes the pick at index 1919 that moves the
reader to a new slot, else ``min(force + 1, 24)`` if the user was running,
led and not ready in that cycle, else 0. The user is forced while
``force`` = 24. A
leading finger writes word ``n+30`` about 40 chips after word ``n``, so a
finger that is still within the 40-chip spread delivers ``n`` at most 20 cycles
after that, before ``force`` reaches 24. A forced user is read with its missing
fingers set to zero before the leading finger can reach word ``n+32``, which
overwrites ``n``. This holds while at most three users of a slice are forced
at the same time. Beyond that, a late read can meet the overwrite, and the
overflow counter counts it. A finger that rejoins at a pilot while its user
still reads the previous slot leads with its new words from the pilot on, and
the user's readiness no longer waits for it, so the reader catches up with
the other fingers and stays within the finger's ring.

An SRAM read in the same cycle as a write to the same address returns the
written word.

Lanes, combiner and slicer
~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot lasts two cycles. Lane ``k`` (0 to 3) reads SRAM ``k`` for finger ``k``
in the first cycle and finger ``k+4`` in the second, at the user's ring address
``ridx mod 32``. It takes the I and Q samples ``s`` of code ``rcode`` from the
word and the finger's estimate ``h``: the seed if the slot's seed flag is 1,
else the running estimate. For each finger ``f`` with ``C[f]`` = 1:

* ``y(f) = s * conj(h)``: ``yI = sI*hI + sQ*hQ``, ``yQ = sQ*hI - sI*hQ``
* ``a(f) = hI*hI + hQ*hQ``

Fingers with ``C[f]`` = 0 give 0. The combiner sums the eight fingers:
``zI``, ``zQ`` (24 bits) and ``A`` (27 bits unsigned). The reference amplitude
is ``R = (G * A) >> 8``. The slicer decides each axis ``v`` of ``z`` against
the 16QAM levels ``-3, -1, 1, 3`` in units of ``R``:

============================== =========== ====================
Condition                      Level       Decision bits
============================== =========== ====================
``v >= 2R``                    3           sign 0, outer 1
``0 <= v < 2R``                1           sign 0, outer 0
``-2R <= v < 0``               -1          sign 1, outer 0
``v < -2R``                    -3          sign 1, outer 1
============================== =========== ====================

Decision-directed update
~~~~~~~~~~~~~~~~~~~~~~~~

With the decision ``d = (dI, dQ)`` and ``D = dI*dI + dQ*dQ`` (2, 10 or 18),
each finger with ``C[f]`` = 1 updates its estimate from the value ``h`` that
the slot used:

* ``p = s * conj(d)``: ``pI = sI*dI + sQ*dQ``, ``pQ = sQ*dI - sI*dQ``
* ``eI = 256*pI - G*hI*D``, ``eQ = 256*pQ - G*hQ*D``
* ``k`` = 0 for ``G`` below 64, 1 for ``G`` from 64 to 127 and 2 for ``G`` from
  128 to 255
* ``h <- (sat12(hI + (eI >>> (10 + k))), sat12(hQ + (eQ >>> (10 + k))))``

A clean sample is ``s = c*d``, so ``e = G*D*(256*c/G - h)``, and each symbol
multiplies the estimate's error by ``1 - G*D / 2**(10 + k)``. The shift by
``k`` keeps that factor between -0.13 and 1 for every ``G`` and ``D``, so the
estimate settles instead of diverging as it would for large ``G`` with a
fixed shift.

Fingers with ``C[f]`` = 0 keep their estimates. A finger that misses the
first slot of a slot period therefore keeps its estimate from the previous
slot until its next seed.

Combined output
~~~~~~~~~~~~~~~

====== ============ ==========================================================
Bits   Field        Value
====== ============ ==========================================================
15:0   ``z_i``      ``sat16(zI >>> 6)``
31:16  ``z_q``      ``sat16(zQ >>> 6)``
47:32  ``r``        ``usat16(R >> 6)``
48     ``di_sign``  decision bits of I
49     ``di_outer``
50     ``dq_sign``  decision bits of Q
51     ``dq_outer``
54:52  ``user``     user of the slice
56:55  ``code``     code 0 to 3: ``rcode``, plus 2 for the SF4 pair
57     ``first``    first symbol of this user and code in the slot (``ridx`` 0 or 2)
====== ============ ==========================================================

Slice timing
~~~~~~~~~~~~

Cycle numbers below count from the pick cycle ``S`` of a slot. A step's
logic works in the cycle given, and its register holds the result in the
next cycle.

================ ==================================================================
Logic in cycle   Step
================ ==================================================================
S                pick; ready and lead see finger states updated up to the end of S-1
S+1              slot register holds the pick; read address of the first half
                 (fingers 0 to 3) at the SRAMs
S+2              read address of the second half (fingers 4 to 7); first half read
                 data at the SRAM outputs, taken by the registers at the pins
S+3              first half at the pin registers, taken by the region edge
                 registers; first half estimates read; second half data at the
                 SRAM outputs
S+4, S+5         multiply, first half (products held in S+6); second half estimates
                 read in S+4
S+5, S+6         multiply, second half (products held in S+7)
S+7              sum of both halves (held in S+8)
S+8              slice (held in S+9)
S+9              output formatting, held in the output register, so that
                 ``cmb_valid`` and ``cmb_data`` are at the outputs in S+10; first
                 step of the update of fingers 0 to 3
S+10             second step of the update of fingers 0 to 3, whose estimates the
                 edge that ends S+10 writes; first step of the update of fingers
                 4 to 7
S+11             second step of the update of fingers 4 to 7, whose estimates the
                 edge that ends S+11 writes
================ ==================================================================

The deskew words reach the datapath from the pin registers: lane ``k`` holds
finger ``k`` in cycle S+3 and finger ``k+4`` in cycle S+4. The user's next
slot, 8 cycles later at the earliest, reads fingers 0 to 3 in its cycle
``S+3`` and fingers 4 to 7 in its ``S+4``, one cycle after each half's
estimates were written. Each lane's update logic serves finger ``k`` and then
finger ``k+4``. A word whose last finger is at the west
edge in cycle 0 changes its finger state at the end of cycle 1, so the
earliest pick is cycle 2.

Top level
---------

Phase
~~~~~

A top register toggles every cycle. It drives ``cmb_phase`` of slices 0 and
2, and its inverse that of slices 1 and 3, so the two slices that share an
LLR unit never deliver in the same cycle.

The register is 0 in reset. When ``rst_n`` is first sampled high in cycle
``k``, the top takes its first new value at edge ``k + 2`` (Clocks, cycles
and resets), so the register is 0 in cycle ``k + 2`` and ``(c - k) mod 2``
in every cycle ``c`` from then on. Each slice registers its ``cmb_phase``,
so slice ``i`` picks only in cycles ``S`` in which ``S - k - i`` is even. A
top that leaves reset one edge late inverts this (LLR placement, Limits of
the ports).

LLR units
~~~~~~~~~

Unit ``j`` serves slices ``2j`` and ``2j+1``. In the cycle after a slice
delivers, the word is held in the unit's band register (cycle ``t``). The unit
keeps one state word ``{scale[31:16], noise[15:0]}`` for each of its 64
user-codes at address ``{s, user, code}`` of its two-port 256x32 SRAM, where
``s`` is the slice's bit 0 (addresses 64 to 255 are unused). Port B reads the
word in cycle ``t``.

For each axis ``v`` of ``z`` (16 bits) with ``r`` (16 bits unsigned):

* ``L_sign = v`` if ``|v| <= 2r``, else ``2*(v - r)`` if ``v > 0``, else ``2*(v + r)``
* ``L_outer = 2r - |v|``

Each of the four values is multiplied by ``scale`` (unsigned) and
``sat8((L * scale) >>> 12)`` is sent. A positive LLR favours bit 0.

========== =============================
LLR bits   Value
========== =============================
7:0        I sign bit
15:8       I outer bit
23:16      Q sign bit
31:24      Q outer bit
========== =============================

The unit also updates the noise average. With the decision levels
``lI``, ``lQ`` (-3, -1, 1 or 3):

* ``eI = z_i - r*lI``, ``eQ = z_q - r*lQ``
* ``n = usat16((eI*eI + eQ*eQ) >> 4)``
* ``noise <- noise + ((n - noise) >>> 4)``

Top timing, from the band register cycle ``t``:

======== ==================================================================
Cycle    Step
======== ==================================================================
t        band register; port B read; LLR values and errors
t+1      state word at port B output; scale select and the first part of
         the products with ``scale``; first part of the squares
t+2      rest of the products and squares; new noise
t+3      port A write of the new noise, from registers at the pins;
         products joined and saturated
t+4      ``llr_valid`` and ``llr_data`` at the outputs
======== ==================================================================

The state SRAM's read takes more than half of the cycle at the slow corner,
so the products with ``scale`` start in ``t+1`` and are split over three
cycles.

Latency
~~~~~~~

With no other word waiting, a word whose last finger is at the west edge in
cycle 0 is picked in cycle 2 (cycle 3 if its slice's phase does not allow
cycle 2). The slice delivers in cycle ``S+10``, the band register holds it in
``S+11``, and the LLRs leave in cycle ``S+15``: 17 or 18 cycles for the
first code. The second code is picked 8 cycles after the first and leaves 25
or 26 cycles after the word. The limit is 26 cycles for both codes. The
latency from the pick to the east edge is always 15 cycles, because nothing
after the deskew read stalls.

Port A of the state SRAM
~~~~~~~~~~~~~~~~~~~~~~~~

Port A serves, in this order of priority in each cycle:

1. a noise write that carries a merged scale (see Scale writes);
2. a ring read of a state word;
3. a plain noise write. If a ring read takes the cycle, the noise update of
   that symbol is skipped and the unit's skip counter counts once;
4. a direct scale write to an idle user.

A direct write never goes to the word that port B reads in the same cycle.
Noise writes cannot collide with port B, because a user-code returns at least
16 cycles after its last symbol.

Scale writes
~~~~~~~~~~~~

A ring write of a scale goes to the unit's one-entry pending register. The
ring transfer completes when the pending register takes it, so the ring sees
the unit busy while the register is full. The pending scale is applied in one
of two ways:

* Merged: in a cycle ``t`` in which the band register holds a symbol of the
  pending user-code with ``first`` = 1, that symbol uses the pending scale for
  its LLRs, its noise write in ``t+3`` writes the whole word with the new
  scale, and the pending register is free from cycle ``t+1``.
* Direct: in a cycle in which the target user is idle (its ``cmb_idle`` bit,
  registered in the top) and port A is free, port A writes ``{scale, 0}`` and
  the pending register is free from the next cycle.

A scale therefore takes effect at the first symbol of its user-code after
the user's next slot boundary, or at once while the user is idle. The SRAM is
not initialized: write the scale of every user-code before its first symbol.

LLR placement
-------------

An LLR word carries neither its user nor its code. You place it with a
placement generator beside the HARQ buffer, which repeats the slices'
scheduler. It applies the rules of this specification to copies of the
block's inputs, so it knows which user and code each slice picks in every
cycle, and every pick leaves the east edge exactly 15 cycles later. The picks
depend only on the word headers, ``rst_n`` and the finger maps. The samples,
estimates, gain factors and scales play no part in them.

Generator inputs
~~~~~~~~~~~~~~~~

The names below belong to this section and are not ports of the block.
Slice ``i`` has its own notice fields, so that notices of different slices
can stand in the same cycle.

=================== ===== ==========================================================
Signal              Width Contents
=================== ===== ==========================================================
``copy_valid``      8     ``sym_valid``
``copy_header``     64    ``sym_data`` bits ``40s+39 .. 40s+32`` of stream ``s``
                          (kind, pair, finger, user) on bits ``8s+7 .. 8s``
``copy_rst_n``      1     ``rst_n``
``map_valid``       4     bit ``i``: notice of a finger map write sent to slice ``i``
``map_user``        12    bits ``3i+2 .. 3i``: user of slice ``i``'s write
                          (register address ``0x08 + user``)
``map_value``       32    bits ``8i+7 .. 8i``: the map written to slice ``i``
``copy_llr_valid``  2     ``llr_valid``, for the check under Labels
=================== ===== ==========================================================

Each copy of cycle ``c`` holds the value that the block samples at the edge
that ends cycle ``c``, or for ``copy_llr_valid`` the value at the outputs in
cycle ``c``. Every copy and notice reaches the generator the same fixed
number ``D`` of cycles later. Cycle numbers in this section are those of the
block. The generator works on cycle ``c`` when it holds the copies of ``c``,
in its own cycle ``c + D``. Bits 31:0 of the words are not needed.

``rst_n`` must be asserted and released from a ``clk`` register, and the
release must meet recovery and removal at every synchronizer of the block
(Clocks, cycles and resets), so that every level leaves reset at the edge
that the generator assumes. With an asynchronous release, the release cycle
is known only to within one cycle, and with it the slice of every word.

A notice stands in a cycle ``n`` within two cycles of the cycle ``w`` in
which the slice's ``clk`` side carries out the write (Register ring,
Transfers), so ``w - 2 <= n <= w + 2``. You get such a cycle from the ring
timing. When byte 0 of the frame is at ``ring_in`` in ring cycle ``r``, the
node with hop count ``h`` (slice 0 hop 0, slice 1 hop 1, slice 2 hop 3,
slice 3 hop 4) decides it at the ``clk_ring`` edge that ends ring cycle
``r + 5h + 4`` and, if it is idle, raises its request at that edge. Toggle a
``clk_ring`` register of that slice at the same edge, pass it to ``clk``
through two flops, and take as ``n`` the first cycle in which the second
flop shows the new value. The window holds when this crossing is built like
the block's own request crossing: the toggle register sees ``clk_ring``
within the skew of the block's ring registers, the two flops see ``clk`` in
the block's window of 4.5 to 5.1 ns after the ``clk`` pin, and the path from
the toggle register to the first flop takes at most 8.68 ns.

The host raises a notice for every finger map write that it sends. It
cannot wait to learn whether the node took the write, because the frame
comes back long after the notice window. A notice is right only when the
node takes the frame, so the node must be idle when the frame arrives, which
the first host rule for map writes ensures (Integration notes, HARQ
buffer).

Generator state
~~~~~~~~~~~~~~~

For each slice the generator keeps the following state, cleared as this
specification clears it at ``rst_n``.

=========================== ==========================================================
Section                     State
=========================== ==========================================================
Finger state                ``sync``, ``par``, ``cnt``, ``ph``, ``ahead`` and ``old`` of
                            all 64 fingers, without the seed
User state and readiness    ``run``, ``rpar``, ``ridx``, ``rcode``, ``idle``, ``wait`` and
                            ``force`` of all 8 users
Settings                    shadow and active finger map ``M`` of each user (reset 0xFF)
Scheduler                   the user at which the round-robin search starts (user 0
                            after reset)
Slice timing                the input register, which holds both streams' headers for
                            one cycle
Labels                      the slot count ``m`` of each user, 4 bits (0 to 14)
Finger map writes           the lost flag, and for each user one bit that a sampling
                            point fell in the previous cycle and two bits that a
                            notice of the user stood one and two cycles before
=========================== ==========================================================

It also keeps the release cycle ``k`` (the first cycle in which ``rst_n`` is
sampled high after it was low) and, for each slice, the picks of the last 15
cycles with their labels. It runs these parts of the specification: Clocks,
cycles and resets for ``rst_n``, Symbol streams for the fields and the
stream of each finger, Finger state, User state and readiness, Settings for
the finger map, and Scheduler for the pick, ``wait``, ``rcode``, ``ridx``, the
slot move and ``force``. The counters, the contributing mask, the gain factor
and the seed flag of a slot do not affect the picks, and neither does
anything from the deskew buffer's contents on. A word at the west edge in
cycle ``p`` is in the input register in ``p + 1`` and changes the finger and
user states at the edge that ends ``p + 1``, and a pick in cycle ``S`` sees
the states as they are at the end of ``S - 1`` (Slice timing).

Labels
~~~~~~

Slice ``i`` picks only in cycles ``S`` for which ``S - k - i`` is even
(Phase). A pick in cycle ``S`` leaves the east edge in cycle
``S + 15`` on stream ``i >> 1`` (Latency), so stream ``j`` carries slice
``2j`` in cycles ``c`` with ``c - k`` odd and slice ``2j + 1`` in cycles with
``c - k`` even. For a word at stream ``j`` in cycle ``c``:

=========== ===================================================================
Label       Value
=========== ===================================================================
slice       ``i = 2j + ((c - k + 1) mod 2)``
pick        the pick of slice ``i`` in cycle ``S = c - 15``
user        the picked user ``u``, which is user ``8i + u`` of the block
pair        ``p = 1`` (SF4) if ``ridx mod 3 = 2``, else ``p = 0`` (SF2)
code        ``rcode + 2p``, so codes 0 and 1 are on the SF2 pair and 2 and 3 on
            the SF4 pair
symbol      ``2 * (ridx div 3) + (ridx mod 3)`` for ``p = 0`` (0 to 1279), and
            ``ridx div 3`` for ``p = 1`` (0 to 639), counted within the code
            and the slot
slot        parity ``rpar`` and count ``m``
=========== ===================================================================

``ridx``, ``rcode``, ``rpar`` and ``m`` are the picked user's values at the
start of cycle ``S``, before the pick steps them. The pick that moves the
reader (``ridx`` 1919, ``rcode`` 1) therefore belongs to the slot that it
leaves. ``m`` becomes 0 when the user starts and counts up at each of its
slot moves, from 14 back to 0. Added to the slot in which the user started,
modulo 15, it gives the slot within the 10 ms radio frame, which holds one
10 ms TTI or five 2 ms TTIs. The ``first`` flag of the combined output is 1
exactly when the symbol label is 0. A user's words come in this order:

======== ===== ==========================
``ridx`` Pair  Codes and symbol
======== ===== ==========================
0        SF2   code 0, then 1, symbol 0
1        SF2   code 0, then 1, symbol 1
2        SF4   code 2, then 3, symbol 0
3        SF2   code 0, then 1, symbol 2
4        SF2   code 0, then 1, symbol 3
5        SF4   code 2, then 3, symbol 1
======== ===== ==========================

Every pick gives exactly one word, whatever its contributing mask, and no
word comes without a pick. A forced read is delivered and labelled like any
other, and a read with every finger missing (``C = 0``) carries four LLRs
of 0. With ``D`` at most 15, the generator holds each pick's labels for
``15 - D`` cycles. With a larger ``D`` you hold the LLR words ``D - 15``
cycles instead.

In every cycle in which the block is out of reset, except the cycle ``a``
under Resets, the generator checks ``copy_llr_valid`` of each stream for
cycle ``c``, which it holds in its own cycle ``c + D``, against whether the
slice given above for ``c`` picked in cycle ``c - 15``. A difference sets
that slice's lost flag.

This check sees only the cycles of the picks. A generator whose picks come
in the same cycles as the block's but name other users, or other indices or
codes, sets no lost flag, and its words are labelled wrongly without notice.
A clean check therefore does not show that the labels are right.

Finger map writes
~~~~~~~~~~~~~~~~~

A map write reaches the picks only through the active copy. A running
user's active copy takes the shadow at its slot moves, an idle user's in
every cycle, and an idle user is never picked. A write therefore acts at the
user's next start or slot move, its sampling point ``b``. A start is at
``b = p + 1`` for its pilot at the west edge in cycle ``p``, and a slot move
at its pick cycle ``b``. The active copy takes a write carried out in a cycle
before ``b``, and not one carried out in ``b`` (Settings, and Where requests
meet).

The generator applies a notice to its shadow copy at the end of cycle ``n``.
It then agrees with the block unless a sampling point of that user falls in
cycles ``n - 1`` to ``n + 2``. If one does, the generator cannot tell which
map the block took, and it sets the slice's lost flag. From then on its
picks for that slice may differ from the block's, and since the pointer, the
``wait`` counters and the read positions of all users of the slice depend on
every earlier pick, only ``rst_n`` brings them back in step. The generator
marks every word of a lost slice as unplaced until the next ``rst_n`` clears
the flag. The other slice of the stream is not affected.

For the cycle ``x`` that it works on, the generator sets the lost flag when
a notice of a user stands in ``x`` and a sampling point of that user falls
in ``x - 1`` or ``x``, or when a sampling point falls in ``x`` and a notice of
the user stood in ``x - 1`` or ``x - 2``. This is the history of the last two
cycles that the state table lists.

Host status
~~~~~~~~~~~

The generator gives the host two bits for each user, bit ``8i + u`` for user
``u`` of slice ``i``. Both are taken from the state at the start of the cycle
``c`` that the generator works on, and change in its own cycle ``c + D``.

================= ===== =========================================================
Signal            Width Value
================= ===== =========================================================
``user_running``  32    ``run``
``map_allowed``   32    1 when ``run`` is 1, ``ridx`` is at most 1887 and the idle
                        timer is at most 76,287, else 0
================= ===== =========================================================

A user whose ``map_allowed`` bit is 1 for cycle ``c`` has no sampling point
before cycle ``c + 512``. Its reader steps at most once every 16 cycles,
because a step takes two picks at least 8 cycles apart, so the move after
index 1919 comes in cycle ``c + 16 * (1919 - 1887)`` at the earliest. The
idle timer cannot time the user out before the edge that ends ``c + 512``,
and only a pilot after that could start it again. The host rules for
map writes (Integration notes, HARQ buffer) rest on this margin.

Resets
~~~~~~

Let ``a`` be the first cycle in which ``rst_n`` is sampled low. The reset
clears the output registers during cycle ``a``, so a word due in cycle ``a``
is cut short and the HARQ buffer must not take it. Picks in cycles
``a - 15`` and later give no word that you may take. Note that the reference
model and the testbench look at the outputs in the middle of a cycle and do
list the word of cycle ``a``. The generator clears its state while
``copy_rst_n`` is low, ignores the words of cycles ``k`` and ``k + 1`` and
takes words from cycle ``k + 2`` on, as the block does. It places nothing
before the first ``rst_n``.

A map write that the slice carried out before ``rst_n`` is undone by the
reset, and one that reaches the slice while it answers busy (Clocks, cycles
and resets) is not carried out. A map write that the slice took before
``rst_n`` fell but had not carried out is carried out after the release as a
new request, in cycle ``k + 4`` at the earliest. The notice cannot tell
these apart, and the generator discards notices in cycles before ``k + 2``,
so no map write may be in the ring while ``rst_n`` is low, except with
``rst_ring_n`` as below. A map write whose byte 0 enters the ring in a ring
cycle that begins after ``rst_n`` has risen reaches its slice after the busy
time and is taken as usual.

``rst_ring_n`` alone leaves every ``clk`` state and so the placement as it
was. A map write in the ring can then be lost with its frame, or, if the
node had taken it, be carried out or not, depending on whether the ``clk``
side took the request before the reset cleared it. The notice may then be
wrong, and the generator cannot see it. If the block and the generator hold
different shadows at the user's next sampling point, the slice's placement
is lost. The check against ``llr_valid`` shows this only once the picks'
cycles differ. ``rst_ring_n`` may therefore be asserted alone only while no
map write is in the ring. With a map write in the ring, ``rst_n`` must be
low over the whole time that ``rst_ring_n`` is low, falling no later and
rising no earlier. The ring reset then clears the node's request while the
``clk`` side is held in reset, so the write was either carried out before
``rst_n`` fell, with its notice standing as usual, or is never carried out.
``rst_n`` then returns every map to 0xFF in the block and in the generator.

Other cases
~~~~~~~~~~~

The generator follows the block in these cases because it runs the same
rules on the same headers.

=============================================== ======================================
Case                                            Placement
=============================================== ======================================
Forced read with missing fingers                delivered and labelled as any other
                                                word
Overflow                                        picks and labels unchanged. The finger
                                                whose word was overwritten gives the
                                                read the samples of a later word
Pilot lost by one finger                        the finger's words are dropped until
                                                its next pilot, the user is read
                                                without it, and it rejoins by the
                                                pilot's parity
Sequence error                                  the word is dropped and the finger
                                                waits for its next pilot. A word lost
                                                without a pair mismatch shifts the
                                                finger's later samples by one word and
                                                is not seen
Word on the wrong stream                        dropped. It neither clears the idle
                                                timer nor starts its user, so the
                                                generator checks finger bit 1 against
                                                the stream
Idle time-out                                   the user is not picked until a pilot
                                                starts it again, with ``m`` = 0
Two pilots starting an idle user in one cycle   the parity of stream 0's pilot
Pilot in the cycle of its user's slot move      ``ahead`` from the new ``rpar`` and the
                                                finger's state before the move
=============================================== ======================================

Limits of the ports
~~~~~~~~~~~~~~~~~~~

These parts of the placement cannot be had from the block's ports.

* The slot number beyond its parity. The block tells slots apart only by the
  pilots' parity, and ``m`` counts from the user's start. The HARQ buffer
  must learn from the host which slot of the radio frame each user starts
  in.
* A user whose mapped fingers all miss the pilots of two slots in a row,
  while the despreader keeps sending its words. Its reader then waits in the
  first of those slots until the pilot of the slot after the second one
  arrives with the same parity, and reads that slot in its place. Those words
  are labelled two slots short, in the block's reads and in the generator
  alike.
* The exact cycle of a map write, because of the ring's synchronizers. This
  is why a start or slot move near a notice loses the slice.
* The edge at which each level leaves reset. The generator takes it from
  ``copy_rst_n`` and assumes that the top and all four slices leave reset
  at edge ``k + 2``, which holds only when the chip times the release as
  Clocks, cycles and resets asks. If the top's synchronizer takes the
  release one edge late, its phase register starts to toggle one edge late
  and every slice picks on the other parity from the one that the generator
  assumes. Every word of both streams is then labelled with the other
  slice of its pair, and ``llr_valid`` shows it only in a cycle in which
  one slice of a pair does not pick. If a slice's synchronizer is
  late, the slice drops the words of cycle ``k + 2`` that the generator
  takes, and a pilot in that cycle starts its user in the generator alone.

Register ring
-------------

The ring carries 4-byte frames from ``ring_in`` through slice 0, slice 1, the
top node, slice 2 and slice 3 to ``ring_out``. A frame is four consecutive
valid bytes; frames may follow each other without a gap.

====== ===================================================================
Byte   Contents
====== ===================================================================
0      bits 7:6 command (1 write, 2 read, 0 and 3 none), bits 5:3 hop
       count, bit 2 done, bit 1 busy, bit 0 reserved
1      register address
2      data bits 15:8
3      data bits 7:0
====== ===================================================================

A node takes a frame whose hop count is 0, whose command is a read or a write
and whose done and busy bits are 0. It passes any other frame on, with the hop
count less one where it is not 0. Slice 0 is hop 0, slice 1 hop 1, the top
hop 2, slice 2 hop 3 and slice 3 hop 4. A node that takes a frame changes
only its done and busy bits, and for a done read bytes 2 and 3.

Node timing. Each node registers the ring input. Byte ``b`` of a frame is in
the input register one cycle after it was at the node's input. When byte 3 is
in the input register, the node decides the frame and, at the end of that
cycle, loads its output register with the frame, which leaves on
``ring_out`` one byte per cycle over the next four cycles. A frame is thus
delayed by 5 ``clk_ring`` cycles in each node.

Framing. A node counts byte positions over consecutive valid bytes only. A
valid byte that follows a cycle without one is byte 0 of a frame, and so is
the first valid byte after the node leaves ``rst_ring_n``. From there every
fourth valid byte is byte 3 and ends a frame. Bytes that a gap or
``rst_ring_n`` cuts off before byte 3 are dropped: the node decides nothing
on them and sends nothing on. Bytes that continue a cut frame without a gap
are taken as a new frame, and the framing stays shifted until the next gap.
After ``rst_ring_n``, send nothing until every node has left reset, and then
start with byte 0 of a frame.

Transfers. Each node has one transfer to its ``clk`` side at a time and one
read buffer. It is idle when its request and its synchronized acknowledge are
both low and its ready bit is high (Clocks, cycles and resets).

* A write that the node takes starts a transfer if the node is idle and
  leaves with done = 1. Otherwise it leaves with busy = 1 and you send it again.
* A read that the node takes returns the read buffer with done = 1 if the
  buffer holds data for the frame's address, and empties the buffer.
  Otherwise the frame leaves with busy = 1 and you send it again later. If
  the node is idle and the buffer is empty, the read starts a transfer of its
  address.

The buffer is filled when the read transfer completes and keeps its data
until a read of its address collects it, or until ``rst_ring_n``. While it
holds data, every read of another address leaves busy and starts no
transfer, so the node serves reads one at a time and no read loses its data
to another. With no write to the node in flight, a read that finds the node
idle and its buffer empty is done on its next pass, however long after it
came back busy you send it again. Each of ``n`` reads in flight to one node,
all sent again at one interval after they come back busy, whatever that
interval, is done within ``2n`` passes. A read that you stop sending keeps
the buffer full, and every other read to the node leaves busy, until you
send a read of that address again, which collects the data, or until
``rst_ring_n``. The data is what the register held when the read's transfer
was made; a write that the node takes while the buffer holds it does not
change it.

A transfer raises the request from a register, with address, data and
direction in registers that have no reset and stay stable until the
acknowledge has fallen again. The ``clk`` side synchronizes the request
through two flops. In the first cycle in which the synchronized request is
high and its acknowledge low, it takes the transfer and presents it to its
registers. It raises the acknowledge at the end of that cycle for a write,
and at the end of the cycle in which a read completes for a read, whose data
it holds beside the acknowledge. A write that does not complete in that
cycle stays open on the ``clk`` side and is presented again in every cycle
until it completes. The ring side
synchronizes the acknowledge through two flops, drops the request when it
sees it high (and fills the read buffer for a read), and is idle once the
synchronized acknowledge is low again. The ``clk`` side drops the
acknowledge in the first cycle in which the synchronized request is low and
no write is open.

A ring write takes effect in the shadow copy at the end of the ``clk`` cycle in
which the ``clk`` side carries it out. A top scale write stays open until the
pending register is free.

Slice registers
~~~~~~~~~~~~~~~

============ ========= =================================================
Address      Access    Contents
============ ========= =================================================
0x00 + u     RW        gain factor ``G`` of user ``u`` (bits 7:0)
0x08 + u     RW        finger map ``M`` of user ``u`` (bits 7:0)
0x10         RO        sequence errors
0x11         RO        missing finger slots
0x12         RO        forced reads
0x13         RO        overflows
============ ========= =================================================

Reads of ``G`` and ``M`` return the shadow copy. ``G`` and ``M`` read 0 in
bits 15:8, which writes ignore. Counters are 16 bits and stop at 0xFFFF. A
counter read returns the count at the start of the cycle in which the ``clk``
side carries it out. Writes to read-only or unused addresses are taken and have no
effect. Unused addresses read 0.

Top registers
~~~~~~~~~~~~~

============ ========= =================================================
Address      Access    Contents
============ ========= =================================================
0x00-0x7F    W         scale of a user-code: bit 6 selects the unit, bits
                       5:0 give ``{s, user, code}``
0x00-0x7F    R         noise of that user-code
0x80 + j     RO        skipped noise updates of unit ``j``
============ ========= =================================================

A noise read takes port A in the first cycle in which its synchronized request
is high and port A carries no merged write. The data is taken and the
acknowledge raised in the next cycle. The skip counters are 16 bits and stop
at 0xFFFF. A counter read returns the count at the start of the cycle in which
the ``clk`` side carries it out. Writes to 0x80 and above are taken and have no effect,
and unused addresses read 0.

A scale write is taken (done) when the top node starts its transfer. While
the unit's pending register is full, that transfer stays open, so the frames
that follow it to the top come back busy. An open scale write is carried out
when the pending register frees, even after ``rst_ring_n`` alone. ``rst_n``
drops it together with the pending scale, unless its acknowledge is so
recent that the ring side has not yet taken it (Clocks, cycles and resets).

Where requests meet
-------------------

=================================== ===========================================
Case                                Outcome
=================================== ===========================================
Write and read of one deskew         The read returns the written word. This
address in one cycle                 happens only after an overflow, and the
                                     overflow counter has counted the write
                                     whenever the finger is in the slot's
                                     ``C``.
Leading finger about to overwrite    The user is forced: it is read with the
an unread word                       missing fingers at zero
Pilot of a running user's finger     ``ahead`` = 1; the finger counts as having
with the other parity                written the user's whole read slot
Pilot of the other parity for a      The finger has rejoined: it leads with its
finger that has not written the      new words, and the user is read without
whole read slot                      waiting for it
Two pilots of an idle user in one    The user starts with the parity of stream
cycle                                0's pilot. A pilot of the other parity on
                                     stream 1 leaves its finger old
Noise write and ring read of port A  The ring read wins; the noise update is
                                     skipped and counted
Merged scale write and ring read     The merged write wins; the ring read waits
Counter read and a counted event in  The read returns the count at the start of
one cycle                            the cycle, without the event
Scale write while one is pending     The ring transfer waits, and the ring sees
                                     the top busy
Reads of different addresses in      The node serves them one at a time. A read
flight to one node                   that misses leaves busy while the buffer
                                     holds another read's data (Transfers)
Ring write and the user's slot       The active copy takes the shadow as it
boundary in one cycle                was in that cycle, so the write applies
                                     from the next boundary
Map write notice within a cycle or   The placement generator cannot tell which
two of the user's start or slot      map the block took, and the slice's
move                                 placement is lost until ``rst_n`` (LLR
                                     placement)
Two slices of a unit in one cycle    Cannot happen: the phases alternate
=================================== ===========================================
