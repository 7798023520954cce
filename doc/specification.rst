Elbaite-PTM specification
=========================

Elbaite-PTM is the polarization transient monitor of one line port of the
coherent DSP. It watches the taps of the frequency-domain equalizer (FDE) and
separates fast swings of the state of polarization (SOP) from slow PMD drift.
Every snapshot of 512 Jones matrices is reduced to one rotation vector per
frequency bin, the vectors are unwrapped across frequency and a straight line
is fitted to them. The intercept is the SOP rotation, the slope is the PMD
vector and its length is the DGD. A tracker turns the change of SOP between
snapshots into a speed, logs transients above a threshold as events and keeps
speed and DGD-change histograms.

The block is an ASAP7 hard macro at 1.0625 GHz (941 ps) at SS, 0.63 V and
100 C. You will find its ports and registers in the Elbaite-PTM interface, and
the review findings with their fixes in the Elbaite-PTM design review. The
Python reference model in model/ is bit-exact to the RTL and contains every
rounding rule below as code.

Units and data flow
-------------------

A snapshot arrives as 128 beats of 384 bits on the west edge and is written
into one of two banks of the snapshot buffer. The deal reads the buffer back one
word at a time and hands one bin a cycle to each log lane. Each lane turns its
bins into principal rotation vectors, returns them to the unwrap in the centre
for the branch count, and accumulates the unwrapped vectors into the moments of
the fit. The fit reads every lane's moments once per snapshot and passes the SOP,
PMD vector and DGD to the tracker, which feeds the histograms, the event log,
the telemetry port and the result registers.

.. list-table::
   :header-rows: 1
   :widths: 16 22 48 14

   * - Unit
     - Module
     - Function
     - Cells (first estimate)
   * - ingest
     - ``ptm_ingest``
     - registers the stream, writes beats on write slots, owns the two banks,
       stamps each snapshot, drops a snapshot with a misplaced ``fde_tlast``
     - 1,500
   * - snapshot buffer
     - ``ptm_snapshot_buffer``
     - three 256x128 SRAMs side by side, one 384-bit word a beat, bank A at
       words 0 to 127 and bank B at 128 to 255
     - 300
   * - deal
     - ``ptm_deal``
     - reads a word on every read slot and deals its bins to the lanes with
       their frequency index and first and last flags, drives the lane clock
       enables
     - 1,500
   * - log lane (one or two)
     - ``ptm_lane``
     - common phase removal, matrix logarithm, unwrap terms, unwrapped vector,
       moments
     - 20,000 to 25,000 each
   * - unwrap
     - ``ptm_unwrap``
     - axis substitution, neighbours and the branch-count loop across the
       lanes
     - 400
   * - fit
     - ``ptm_fit``
     - adds the lanes' moments and solves the fit sequentially
     - 3,000
   * - tracker
     - ``ptm_tracker``
     - speed, window maximum, events, records, histogram updates
     - 3,500
   * - event log
     - ``ptm_event_log``
     - two 256x64 SRAMs, 256 records of 128 bits, circular
     - 600
   * - histograms
     - ``ptm_histogram``
     - one 256x64 SRAM, 512 counters of 32 bits, one sequencer
     - 600
   * - telemetry
     - ``ptm_telemetry``
     - alarm, record and summary messages on the 64-bit stream
     - 600
   * - registers
     - ``ptm_regs``
     - configuration, status, results, timestamp, windows onto the log and
       histograms
     - 1,500
   * - host port
     - ``ptm_axil``
     - AXI4-Lite slave on ``clk_axil``, one transfer at a time
     - 500
   * - reset control
     - ``ptm_reset_control``
     - synchronizes and stages both resets
     - 10

SRAMs, clock gates and reset synchronizers are instantiated only through the
wrappers ``ptm_sram_256x128``, ``ptm_sram_256x64``, ``ptm_clock_gate`` and
``ptm_reset_sync``. Every flip-flop resets synchronously, because ASAP7 has no
scan flip-flop with an asynchronous reset. Datapath registers behind a valid bit
have no reset.

Ingest, slots and banks
~~~~~~~~~~~~~~~~~~~~~~~

The timestamp is a 48-bit counter that is 0 in the first ``clk_core`` cycle in
which the core logic is out of reset and counts up by one every cycle. Its bit 0
splits the cycles into write slots (even timestamps) and read slots. Ingest
writes a beat only on a write slot and the deal reads only on a read slot, so one
single-port SRAM word serves both. Bank A holds buffer words 0 to 127 and bank B
words 128 to 255, one 384-bit word a beat across the three SRAMs.

``fde_tdata``, ``fde_tvalid`` and ``fde_tlast`` go straight to registers, and the
data register loads only while ``fde_tready`` is high, so a beat accepted in
write slot C is still held in write slot C+2, where it is written. ``fde_tready``
is a register, cleared by the core port reset, loaded at the end of every read
slot with "the bank that the next beat goes to is free" and cleared at the end
of every write slot. It therefore first rises at timestamp 2. In the read slot
after a beat is accepted, the beat is checked against a 7-bit beat counter:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Beat
     - Action
   * - ``fde_tlast`` on beat 127
     - snapshot accepted, the bank is handed to the deal and writing moves to
       the other bank
   * - ``fde_tlast`` before beat 127
     - stream error, the snapshot is dropped and the next beat is beat 0 of a
       new snapshot in the same bank
   * - beat 127 without ``fde_tlast``
     - stream error, the snapshot is dropped and every later beat up to and
       including the next ``fde_tlast`` is discarded without being written

A bank is busy from the acceptance of its snapshot until the deal releases it.
The deal starts on ingest's last-write strobe and issues reads in read slots,
and since the SRAM gives its read data for one cycle only, it registers each
word in the following write slot. With two lanes it reads on every read slot,
gives lane 0 bins ``4w`` and ``4w+2`` and lane 1 bins ``4w+1`` and ``4w+3`` on
two consecutive cycles, and releases the bank with its first read, because
ingest then trails the reader by at least 255 cycles.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cycle
     - Event
   * - C (write slot)
     - last beat accepted, its timestamp becomes the snapshot's
   * - C+2 (write slot)
     - beat 127 written, ``snapshot_valid``, ``SNAP_COUNT`` counts
   * - C+3 (read slot)
     - read of word 0 issued, bank released with two lanes
   * - C+4
     - word 0 registered by the deal
   * - C+5
     - bins 0 and 1 on the lane inputs (bin 0 alone with one lane)

With two lanes, back-to-back snapshots therefore complete every 256 cycles with
no bubble at the hand-over. With one lane the deal reads in every second read
slot, lane 0 takes bins ``4w`` to ``4w+3`` on four consecutive cycles, a bank is
released after its word 127 has been read, and a snapshot completes every 512
cycles. The deal keeps one snapshot waiting behind the one it reads. While
neither bank is free, ``fde_tready`` stays low on write slots, so a stream
offered back to back is taken in 256 cycles and then held for about 256.

Lane 0 asserts ``in_first`` at bin 0 and lane 1 at bin 1. ``in_last`` marks bin
510 on lane 0 and bin 511 on lane 1 (bin 511 on lane 0 with one lane), and
``in_freq`` is ``f = 2i - 511``.

Lane count
~~~~~~~~~~

The parameter ``LANES`` of ``ptm`` (1 or 2) sets the number of log lanes. The
block is built with ``LANES`` = 1, the default (see Levels and sizes). Both
values give the same SOP, PMD vector and DGD for a given snapshot, because the
unwrap's composed step is exact and the moment sums cannot saturate. Only the
items in the following table depend on ``LANES``. The register map, the number
formats, the speed unit of 256 cycles, the tracker, the event log, the
histograms and the telemetry do not.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``LANES`` = 1, as built
     - ``LANES`` = 2
   * - lane macros
     - ``u_lane0``
     - ``u_lane0`` and ``u_lane1``, each behind its own clock gate
   * - deal
     - one word in every second read slot, four bins a word to lane 0
     - one word in every read slot, two bins a word to each lane
   * - snapshot period, back to back
     - 512 ``clk_core`` cycles
     - 256 ``clk_core`` cycles
   * - bank release
     - after word 127 has been read
     - with the read of word 0
   * - ``fde_tready``
     - also low on write slots while neither bank is free
     - high on every write slot while snapshots come no faster than back to
       back
   * - unwrap
     - one step a bin, lane 0's own output as the next neighbour
     - two steps composed for each pair of bins
   * - fit
     - starts on lane 0's ``mom_done``
     - waits for both ``mom_done`` pulses and adds the lanes' moments
   * - ``STATUS[1]``
     - 0
     - 1
   * - scan chains 6 and 7
     - empty, ``scan_out[7:6]`` low
     - in ``u_lane1``
   * - outline
     - the outline of RTL freeze
     - needs a new outline (see Floorplan)

Rounding and saturation
-----------------------

A step that drops low bits rounds half to even, and a step that drops high bits
saturates to the range of its width, or to the narrower range that the step
names. Square roots round to nearest, where an exact half cannot occur. Every
saturating counter stops at its maximum. The following narrowings are the
exceptions, and the steps below give their details.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Narrowing
     - Behaviour
   * - CORDIC shifts ``>>> i`` in every vectoring and rotation
     - floor
   * - ``z`` times ``K`` and ``w`` times ``K^2`` in the logarithm, by 9 bits
     - floor
   * - the two bits dropped in front of the half-angle vectoring
     - floor
   * - the Newton step of the reciprocal (``1 - m y0`` by 17 bits, the
       correction by 19 bits)
     - floor
   * - histogram bins ``speed >> speed_shift`` and ``change >> dgd_shift``
     - floor, then clamped to 255
   * - CORDIC angles and ``2 phi`` (16 bits)
     - wrap
   * - ``theta mod 2^16`` in the fit
     - wrap, which folds the SOP into half a turn
   * - timestamp (48 bits), elapsed time in the tracker (modulo 2^48),
       ``SNAP_COUNT`` (32 bits), event-log write pointer (8 bits)
     - wrap
   * - moment sums in the lane (48 bits)
     - wrap, but they cannot overflow

The determinant, the components ``2P`` to ``2Qz``, the de-rotation sums, the
dot products of the unwrap terms, ``R``, ``f R`` and the DGD change are exact.

Log lane
--------

The lane is a feed-forward pipeline with a valid bit per stage and no stall or
enable. It takes one bin a cycle. Every input is registered at the lane's first
edge and every output comes from a lane register. Both lane instances are the
same macro, so nothing inside a lane depends on which lane it is.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Group
     - Ports
     - Timing
   * - input
     - ``in_valid``, ``in_first``, ``in_last``, ``in_freq``, ``in_bin``
     - lane cycle 0
   * - A
     - ``rv_valid``, ``rv_first``, ``rv_last``, ``rv_r``, ``rv_n``, ``rv_nz``
     - cycle T
   * - B
     - ``ax_n``, ``nb_r``, ``nb_n``
     - cycle T+1
   * - C
     - ``ds_valid``, ``ds_first``, ``ds_d``, ``ds_s``
     - cycle T+4
   * - D
     - ``k_in``
     - cycle T+6
   * - moments
     - ``mom_sel``, ``mom_data``, ``mom_done``
     - ``mom_data`` one cycle after ``mom_sel``

The front takes 44 stages and the logarithm 45, one CORDIC iteration a stage, so
group A leaves 90 edges after the input edge. The total latency from
``in_valid`` to ``mom_done`` is ``LANE_LATENCY`` (104 cycles) in the shared
package.

Common phase removal
~~~~~~~~~~~~~~~~~~~~

A bin is the matrix ``U = e^(i phi) (w I - i (x sx + y sy + z sz))`` with
``J11 = w - iz``, ``J12 = -ix - y``, ``J21 = -ix + y`` and ``J22 = w + iz``, where
``(w, x, y, z)`` is a real quaternion. The front of the lane
(``ptm_lane_front``, 44 stages) finds ``2 phi`` from the determinant, turns
``phi`` into its cosine and sine, and takes the real part of each quaternion
component after de-rotation by ``phi``. The bin waits in a delay line while the
phase is found. CORDIC stages in the front hold one iteration, because two
dependent iterations do not fit a 941 ps stage at SS.

The front forms twice each component exactly in 14 bits:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Component
     - Real part
     - Imaginary part
   * - ``2P``
     - ``I11 + I22``
     - ``Q11 + Q22``
   * - ``2Qx``
     - ``-(Q12 + Q21)``
     - ``I12 + I21``
   * - ``2Qy``
     - ``I21 - I12``
     - ``Q21 - Q12``
   * - ``2Qz``
     - ``Q22 - Q11``
     - ``I11 - I22``

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edges
     - Operation
   * - 1-2
     - eight 12 x 12 products for the determinant
   * - 3
     - ``det = J11 J22 - J12 J21``, exact in 26 bits. It equals
       ``P^2 + Qx^2 + Qy^2 + Qz^2`` (complex squares) and needs smaller
       multipliers.
   * - 4
     - bit length ``L`` (0 to 25) of the OR of the ones' complement magnitudes
       of both parts
   * - 5-6
     - both parts times ``2^(16-L)``, rounded half to even to 17 bits (exact
       when ``L <= 16``), then turned into the right half-plane: from
       ``(im, -re)`` with a quarter turn added when ``im >= 0``, otherwise from
       ``(-im, re)`` with a quarter turn subtracted
   * - 7-22
     - 16 vectoring iterations ``i = 0`` to 15 in 19 bits, angle in 21 bits
       with LSB 2^-20 turn
   * - 23
     - quarter turn added back, rounded half to even by 4 bits to 16 bits,
       wrapping, which is ``2 phi`` in 2^-16 turn. The same bits read in
       2^-17 turn are ``phi``, in -0.25 to 0.25 turn.
   * - 24-38
     - 15 rotation iterations in 19 bits from ``x = 79,594`` (2^17 times the
       gain correction of 15 iterations), ``y = 0`` and angle ``phi`` in 21
       bits with LSB 2^-20 turn (the bits of ``2 phi`` shifted left by 3)
   * - 39
     - ``cos phi`` and ``sin phi`` rounded half to even by 2 bits and saturated
       to 17 bits (1.0 = 2^15); ``2P`` to ``2Qz`` formed from the delayed bin
   * - 40-42
     - ``a cos phi + b sin phi`` for each component ``(a, b)``, eight 14 x 17
       products summed exactly in 32 bits
   * - 43
     - each sum rounded half to even by 11 bits and saturated to 18 bits
   * - 44
     - all four negated (saturating) when the exact ``w`` sum is negative

A vectoring iteration with ``y >= 0`` does ``x += y >>> i``, ``y -= x >>> i`` and
adds ``atan(2^-i)`` to the angle, and with ``y < 0`` the opposite. A rotation
iteration with angle ``>= 0`` does ``x -= y >>> i``, ``y += x >>> i`` and
subtracts ``atan(2^-i)``, and with a negative angle the opposite. Both updates
use the values from before the iteration, ``>>>`` is an arithmetic (floor)
shift within the stage width, and angles wrap rather than saturate.
``atan(2^-i)`` comes from a table in 2^-32 turn rounded half to even to the
angle LSB. A subtraction is done as the complement plus one.

The outputs are 32 times ``w``, ``x``, ``y`` and ``z`` in input LSBs and stay
below 92,690, so the 18-bit saturation never acts on them. The normalization
makes the phase precision independent of the amplitude. The residual angle of
the rotation is below ``atan(2^-14)``, and its effect on ``(w, x, y, z)`` is far
below one output LSB. Against ideal unitary matrices with amplitudes from 20 to
2,000, the outputs stay within 0.7 input LSB, which is the quantization of the
entries.

The 18-bit saturation and the saturating negation never act. Every real and
imaginary part of ``2P`` to ``2Qz`` lies within +-4,096, and over all 65,536
phases ``|cos phi| + |sin phi|`` is at most 46,344 (23,065 and -23,279 at
``phi`` = -16,481 in 2^-17 turn). A sum is therefore at most 4,096 x 46,344 =
189,825,024 in magnitude and rounds to at most 92,688.

The phase is known only to within half a turn. When ``arg(det)`` crosses half a
turn between two bins, ``phi`` jumps by half a turn and the de-rotated
components change sign. The final negation makes ``w >= 0`` and gives the same
rotation on either side of the wrap, so a common phase that wraps between bins
has no effect on the rotation vectors. When the ``w`` sum is negative but rounds
to 0, ``w`` is 0 and ``x``, ``y`` and ``z`` are still negated.

Matrix logarithm
~~~~~~~~~~~~~~~~

With ``v = (x, y, z)``, the rotation angle is ``theta = 2 atan2(|v|, w)``, which
lies in 0 to 0.5 turn because ``w >= 0``. The unit axis is ``n = v/|v|`` and the
principal rotation vector is ``r = theta n``. One more turn about ``n`` gives the
same matrix up to sign, so the other branches are ``r + k n`` for whole turns
``k``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Arithmetic
   * - normalization
     - All four components are shifted left by their common count of redundant
       sign bits within 18 bits.
   * - length of v
     - CORDIC vectoring of ``(x, y)`` shifted left by 5, in 25 bits, with a
       first quarter-turn rotation and 10 iterations, gives ``K |(x, y)|``.
       ``z`` is scaled by ``K`` (a 14-bit fraction), and a second vectoring of
       10 iterations in 26 bits gives ``K^2 |v|``. ``w`` is scaled by ``K^2`` to
       match. Both scaled products drop 9 bits with floor. ``K`` = 1.6467592,
       the gain of 10 iterations, is 26,981 in 2^-14 and ``K^2`` is 44,430 in
       2^-14.
   * - axis defined
     - ``rv_nz`` is 1 when the scaled length is at least 44. Otherwise ``r``,
       ``n`` and ``|r|`` are all zero.
   * - half angle
     - ``K^2 w`` and ``K^2 |v|`` drop 2 bits with floor, and CORDIC vectoring
       of the pair in 25 bits with 18 iterations, angle LSB 2^-22 turn,
       rounded by 5 bits and clamped to 0 to 2^15, gives ``theta`` with LSB
       2^-16 turn (``|r|``).
   * - reciprocal
     - The length is normalized to a 25-bit mantissa. Its top 8 fraction bits
       select a seed ``1/m`` (12-bit fraction) and ``K^2`` times it, and one
       Newton step refines the product to ``K^2/m``. The step's error term
       drops 17 bits and its correction 19 bits, both with floor. Entry ``j``
       holds ``y0``, 1/m at the interval centre ``m = 1 + (2j + 1)/512``
       rounded half to even to 2^-12, and ``K^2 y0`` rounded half to even to
       2^-18. The error term ``1 - m y0`` is 12 bits (LSB 2^-19) and the
       result 20 bits (LSB 2^-18).
   * - axis
     - ``n = v K^2/m``, rounded by 23 bits and clamped to +-16,384
       (1.0 = 2^14).
   * - rotation
     - ``r = theta n``, rounded by 14 bits and saturated to 16 bits (LSB 2^-16
       turn).

Of the limits in the table, only the upper saturation of ``r`` and the axis
clamp act. The saturation acts for a half turn about a coordinate axis, where
``theta`` is 2^15 and one component of ``n`` is 2^14. The axis clamp acts on
either side where the length of a ``v`` close to an axis comes out slightly
short, for example at ``v = (-1259, 0, 0)`` after normalization with ``w`` of
2^16 or more, which gives -16,385. The lower saturation of ``r`` never acts,
because after their clamps ``theta`` is at most 2^15 and ``|n|`` at most 2^14,
so ``theta n`` is at least -2^29 and rounds to -32,768.

The clamp of ``theta`` never acts either. After normalization ``w`` or a
component of ``v`` is at least 2^16, so the half-angle vectoring starts from a
vector of at least 1.42 x 10^6 LSB after the two dropped bits. Its angle then
differs from the exact one by less than 20 LSB of 2^-22 turn: ``atan(2^-17)``
(5.1 LSB), 3.9 LSB of table rounding, and about 8 LSB from the floor shifts,
which move the vector by less than 26 LSB. The rounded ``theta`` leaves 0 to
2^15 only for a half angle below -16 or above 2^20 + 16 LSB, so only inputs
whose exact half angle is near either end need a closer look. These are every
``w`` from 2^16 up with a length from 44 to 3,603, and every ``w`` up to 70
with a length from 5.68 x 10^6 up to the largest, 1.97 x 10^7. For every such
input within 200 LSB of an end, the model's vectoring gives a half angle
between 3 and 2^20 + 7 LSB.

Unwrap terms, unwrapped vector and moments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane receives its bin's effective axis ``ax_n`` and the neighbour's ``r``
and effective axis from the unwrap (group B) and returns ``d`` and ``s``
(group C):

* ``d = clamp(round(nb_r . ax_n - |r|), -1, 1)`` in turns. The dot product is
  exact, LSB 2^-30 turn, so ``d`` is +1 when the difference exceeds 2^29,
  -1 when it is below -2^29, and 0 otherwise.
* ``s`` is -1 when ``nb_n . ax_n < 0`` and +1 otherwise, including at 0.

When ``k`` returns (group D) the lane forms ``R = r + 4 k ax_n`` in 22 bits with
LSB 2^-16 turn (``4 ax_n`` is the axis in 2^-16 turn). It accumulates
``S0 = sum R`` and ``S1 = sum f R`` per component in 48 bits, restarting at
``in_first``, and after ``in_last`` copies the six sums, saturated to 40 bits,
to the snapshot registers, when ``mom_done`` pulses. The 48-bit sums cannot
overflow, because 512 terms of at most 2^30 stay below 2^39, so the result is the
same as a 40-bit saturating accumulation.

Unwrap
------

The unwrap sits between the lanes. One edge after group A it chooses each bin's
effective axis, and it runs the branch-count loop.

Axis substitution
~~~~~~~~~~~~~~~~~

A bin whose rotation is a whole turn has ``v = 0`` and no axis. Its neighbour
test would then see a zero axis, take ``s = +1`` and continue with the wrong
sign for the rest of the snapshot. Such a bin therefore uses the last defined
axis across both lanes:

* ``e0 = nz0 ? n0 : last``
* ``e1 = nz1 ? n1 : e0``
* ``last <= e1``

With one lane only ``e0`` is formed. The effective axis is used for the bin's
own ``R`` and as the next bin's neighbour axis.

Neighbours
~~~~~~~~~~

Lane 1's neighbour is lane 0's bin of the same pair (``r0``, ``e0``). Lane 0's
neighbour is lane 1's bin of the previous pair, through one register. With one
lane the lane's own output comes back one cycle later.

Bin 0 takes the previous snapshot's saved bin 0 values (``r``, effective axis
and ``k``) as its neighbour and as its substitute axis, and its ``k`` follows the
same rule as every other bin. Without this, a bin 0 rotation near half a turn
lets one LSB of noise move the principal value to the other branch. Every bin
then moves by one turn along its own axis, and because the axis turns across the
band the fitted SOP moves by a large fraction of a turn (about 0.18 turn in a
typical case) between snapshots that differ only in noise. For the first snapshot
after a reset there is no saved bin 0: ``k(0)`` is forced to 0 and the
substitute axis and neighbour are zero.

Branch-count loop
~~~~~~~~~~~~~~~~~

``k_i = clamp(s_i k_(i-1) + d_i, -15, 15)``, 5-bit signed. This loop carries from
bin to bin across both lanes and cannot be pipelined. The unwrap sees group A of
a pair in cycle T, drives group B from registers in cycle T+1, receives group C
in cycle T+4 and drives group D in cycle T+6. In the cycle after group C the
pair's two steps are composed into one map ``clamp(S k + D, LO, HI)`` with
``S = s0 s1`` and ``D = s1 d0 + d1``. ``LO`` is -14 when ``d1 = 1`` and -15
otherwise, and ``HI`` is 14 when ``d1 = -1`` and 15 otherwise. The composition
is exact, because a clamp of a clamped map with slope +1 or -1 is again such a
map. The loop register then sees one negation, one add and one clamp, about
300 ps at SS. The even bin's ``k`` is computed from the same register value,
both are registered at the same edge and driven to both lanes, and only the odd
bin's value feeds back. A forced ``k(0)`` is obtained by composing with
``d0 = 0`` and a zero saved ``k``. With one lane the second step is bypassed.
Bin 0's ``k`` is saved for the next snapshot.

Fit
---

The fit reads each lane's six moments over ``mom_sel`` and ``mom_data``, which
replaces 480 moment wires across the centre with about 90, and adds the lanes
with saturation to 40 bits. It then solves the fit sequentially.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Result
     - Arithmetic
   * - intercept
     - ``a_raw = round(S0 / 512)`` per component, saturated to 24 bits, LSB
       2^-16 turn.
   * - SOP
     - ``theta = round(sqrt(|a_raw|^2))`` and ``theta_mod = theta mod 2^16``.
       When ``theta_mod`` exceeds 2^15 (half a turn), ``theta' = theta_mod -
       2^16``, which is negative and so flips the axis, otherwise
       ``theta' = theta_mod``. Each component is
       ``round(a_raw theta' / theta)`` saturated to 16 bits, and all are 0 when
       ``theta`` is 0.
   * - PMD vector
     - ``b = round(S1 / 1,398,096)`` per component, saturated to 16 bits, LSB
       2^-20 turn per bin. This is ``S1 32 / 44,739,072``, where 44,739,072 is
       the sum of ``f^2`` over the 512 bins and the factor 32 converts from per
       unit of ``f`` in 2^-16 turn to per bin in 2^-20 turn.
   * - DGD
     - ``round(sqrt(bx^2 + by^2 + bz^2))`` in the LSB of ``b``, at most 56,756 (all three components at -32,768).

Divisions round half to even, and square roots round to nearest (an exact half
cannot occur).

The fit starts when every lane has pulsed ``mom_done`` and runs on a fixed
schedule with one 24 x 4-bit multiplier that takes its second operand in
chunks, a non-restoring divider and a non-restoring square root. The divider
works on the magnitude and applies the sign afterwards, which is exact because
rounding half to even is symmetric. It produces 17 quotient bits and a half
bit, rounds up when the half bit is 1 and the remainder after it is nonzero or
the quotient is odd, and saturates a quotient of 65,536 or more. The square
root produces one bit below the integer root and adds it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Cycle after the start
     - Operation
   * - 0 to 5
     - ``mom_sel`` 0 to 5, lane sums and saturation three cycles behind
   * - 9, 15, 21
     - squares of ``a_raw`` x, y and z
   * - 10, 29, 48
     - divisions of S1 x, y and z by 1,398,096
   * - 32
     - square root of ``|a_raw|^2``
   * - 59
     - fold
   * - 60, 86, 96
     - products of ``a_raw`` x, y and z with ``|theta'|``
   * - 69, 73, 77
     - squares of b x, y and z
   * - 70, 96, 115
     - divisions of the products by ``theta``
   * - 86
     - square root for the DGD
   * - 137
     - results complete

``fit_valid`` is a one-cycle pulse 140 cycles after the later ``mom_done``, with
the snapshot's timestamp, SOP, PMD vector and DGD, which change again only while
the next fit runs. Each step is a single-cycle register-to-register path, so no
multicycle exception is needed.

Tracker
-------

The tracker handles one fit result at a time and latches the result and the
configuration at ``fit_valid``, so a register written while a snapshot is
processed takes effect with the next snapshot. ``WINDOW`` is clamped to 1 to 64
at the latch. The tracker works sequentially with one 18 x 6-bit multiplier, a
non-restoring square root (one bit every two cycles) and a restoring divider
(one bit a cycle), and scans the window beside the arithmetic.
``summary_valid`` comes 155 cycles after ``fit_valid`` when ``a`` is kept and
221 cycles when the branch is one turn back (fewer when the elapsed time alone
sets the speed, or when there is no speed), and ``record_valid`` and
``alarm_valid`` one cycle before it. The summary registers (timestamp, SOP, PMD
vector, DGD, speed and its valid bit) load together at the edge that raises
``record_valid`` and ``alarm_valid``, for every fit result, whether or not the tracker or summaries are enabled. They are the
result registers of the host port and are cleared by the core reset.
``fit_valid`` must not come again within 221 cycles, which a snapshot period of
at least 256 cycles ensures.

Speed
~~~~~

All vectors are integers in 2^-16 turn, ``a`` is the new SOP and ``p`` the
previous one. The rotation is taken on the branch of ``a`` nearest ``p`` by the
same rule as the unwrap's ``d``, so slow drift through half a turn, where the
folded SOP changes sign, reads as a small rotation.

1. ``Q = |a|^2`` and ``L = round(sqrt(Q))``.
2. ``E = Q - a . p``. The branch is one turn back along ``a`` when ``E > 0`` and
   ``2 E > 65536 L``, which is ``round(a . p / |a| - |a|) = -1`` with an exact
   half rounding to 0. Otherwise ``a`` is kept.
3. On that branch each component becomes
   ``a_c - sign(a_c) round(|a_c| 65536 / L)``.
4. ``delta`` is the moved ``a`` less ``p`` and ``M = round(sqrt(|delta|^2 2^16))``,
   which is ``|delta|`` in 2^-24 turn.
5. With ``t`` the elapsed cycles (modulo 2^48), the speed is 65535 when ``t`` is
   0 or ``floor(M / 65536) >= t``, and otherwise ``min(round(M / t), 65535)``,
   which is ``256 |delta| / t`` in 2^-16 turn.

The first snapshot after a reset, or after a snapshot processed with the tracker
disabled, has no predecessor. It gives no speed, no window entry and no histogram
count. A snapshot processed with the tracker disabled invalidates every window
entry. The DGD change is ``|dgd_n - dgd_(n-1)|``.

Window and events
~~~~~~~~~~~~~~~~~

The last 64 speeds are kept in registers with a valid bit each. The window
maximum is the largest valid speed among the newest ``WINDOW`` entries, the new
one included, or 0 when none is valid. With a speed, the event is updated in
this order:

1. With no event open and the speed above the threshold, an event opens, its
   peak is this snapshot and an alarm is queued with this snapshot's timestamp.
2. With an event open and the speed above the peak speed, the peak moves to this
   snapshot (a tie keeps the earlier peak).
3. After the window entry is written, an open event closes when the window
   maximum is at or below the threshold. Its record ``{dgd, sop_z, sop_y, sop_x,
   speed, ts}`` (bit 127 down to 0), all taken at the peak, is written to the
   event log.

The close test also runs on snapshots without a speed, so disabling the tracker
closes an open event. An event never opens and closes on one snapshot, because
the speed that opens it is in the window. ``alarm`` is high while an event is
open.

Histograms
~~~~~~~~~~

The histogram SRAM holds the speed bins at words 0 to 127 and the DGD-change
bins at words 128 to 255, two 32-bit counters a word, counter ``c`` in word
``c/2`` and in the low half when ``c`` is even. A snapshot with a speed counts
``min(speed >> speed_shift, 255)`` and ``256 + min(change >> dgd_shift, 255)``,
where the shifts drop bits with floor, and every counter saturates at
0xFFFFFFFF.

One sequencer owns the SRAM and performs every update, host read, host write
and clear as a whole read-modify-write (read, capture, modify, write, 5 cycles),
so no operation can land between another's read and write and the operation
accepted later always wins. A clear writes zero to the 256 words one a cycle
(257 cycles). When the sequencer is free it takes, in this order, the clear that
follows every core reset, the oldest of up to four queued tracker updates, and
the host operation. A host write replaces the bytes selected by its strobes.
The longest host access is therefore a clear accepted during the clear that
follows a core reset, about 520 cycles.

Event log
~~~~~~~~~

Two 256x64 SRAMs hold 256 records (low and high halves). The write pointer is
8 bits, the unsent count 9 bits (0 to 256) and the lost counter 16 bits,
saturating. A record is written at the write pointer. When 256 records are
unsent, the new record overwrites the oldest unsent one, the read pointer moves
past it and the lost counter increments. Telemetry reads the record at the read
pointer, which then counts as sent. The SRAMs serve the tracker first, telemetry
next and the host last, one access a cycle.

Telemetry
~~~~~~~~~

A new message starts only after the last beat of the previous one has entered
the port registers. An alarm goes first, then an unsent record, then a summary.
One alarm and one summary can wait, a newer alarm replaces a waiting one without
a count, and a newer summary replaces a waiting one and counts in the summary
drop counter (16 bits, saturating). A summary is queued only when summary enable
was latched for its snapshot.

The port holds two beats in an output register and a skid register, and
``tlm_tready`` drives nothing but their load enables. The engine takes a record
from the log as soon as it is free, even when the port is full. With
``tlm_tready`` held low, the first alarm and the first beat of the first record
therefore wait in the port, that record has left the log, and later records fill
the log up to its drop rule.

Registers and host port
~~~~~~~~~~~~~~~~~~~~~~~

``ptm_regs`` decodes the register page, the event-log window and the histogram
window, ignoring address bits 1 and 0. It holds no copy of the results of its
own. ``RESULT_TS_LO`` reads the tracker's summary registers directly (see
Tracker), so the result registers show the last snapshot that the tracker
finished. A read of a low word copies the upper words of the same value into a
latch at the edge that samples the low word, and reads of the upper words
always return the latch, which the core reset clears. ``ptm_axil`` takes
one transfer at a time. Its ready outputs are offered for one cycle and then
withdrawn, read and write offers alternating, because the AXI4-Lite valid inputs
reach its logic only through input registers. You will find the register map
and the host responses in the Elbaite-PTM interface, sections Host port and
Registers.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Period
     - Mode
     - Use
   * - ``clk_core``
     - 941 ps
     - func
     - everything except the host port
   * - ``clk_axil``
     - 1,882 ps
     - func
     - host port; divided from ``clk_core`` at the source, rising edges
       coincide
   * - both
     - 10 ns
     - shift
     - scan shift at 100 MHz, in phase

The two functional clocks are synchronous and timed together, with no clock
group and no false path between them. A host access crosses as a request toggle
from ``ptm_axil`` and an acknowledge toggle from ``ptm_regs``, each registered on
the receiving side. The address, data and response are held stable while their
toggle is in flight, and every crossing path is an ordinary single-cycle path
between coinciding edges.

Each unit's clock comes through its own ``ptm_clock_gate`` (an ICG with its test
enable on ``scan_en``). The synchronized core reset is ORed into every gate's
enable, so every gated unit sees its reset edges.

The lane gate is enabled while a snapshot waits or is dealt (the deal's busy
flag), while a drain counter runs, and while the fit reads the moments. A lone
snapshot therefore finishes without a successor. The drain counter is reloaded
with ``LANE_LATENCY + LANE_K_RETURN + 8`` on every dealt bin, which covers the
lane pipeline, the ``k`` round trip, the gate latch and the fit raising its read
flag after ``mom_done``. The fit's gate is enabled from ``mom_done`` until one
edge after its ``fit_valid`` pulse, and the tracker's from ``fit_valid`` until
one edge after its last output pulse, because a pulse register whose clock
stops stays high. Port valid and ready registers are on ungated clocks.

Gate windows
~~~~~~~~~~~~

The gates are how the block meets the idle-power target, so each gated clock
has a window of ``clk_core`` edges. An edge takes what was valid in the cycle
before it. With one lane:

* Lane and unwrap: an edge on every edge from the one that takes a snapshot's
  first dealt bin to the one that takes the lane's ``mom_done``, and the last
  edge exactly ``DRAIN_CYCLES`` = ``LANE_LATENCY + LANE_K_RETURN + 8`` = 114
  edges after the edge that takes the snapshot's last dealt bin, unless the
  next snapshot is dealt by then. The drain counter is loaded with 114 on the
  edge that registers that bin for the lane, one edge before the lane takes
  it (-1); it reaches 0 after 114 edges (+114); the deal registers its enable
  one edge later (+1); and the gate's latch passes the enable in the low phase
  before the next edge (no further edge): -1 + 114 + 1 = 114. The fit's read
  of the moments ends before then, so the drain sets the end. The two gates
  may open from the edge after the one that takes a snapshot's last beat on
  ``fde``, since a waiting snapshot enables them.
* Fit: an edge on every edge from the one that takes ``mom_done`` to the one
  that ends its ``fit_valid`` pulse, which is its last edge.
* Tracker: an edge on every edge from the one that takes ``fit_valid`` to the
  one that ends its last output pulse (alarm, record, histogram update or
  summary), which is its last edge.
* A core port reset opens every gate for the edge after each cycle in which
  it is high, and a core reset ends every window that has begun. Before the
  core reset first acts after power-on the gates' state is not defined.

No gated edge falls outside these windows. No port shows a gated clock, and
the sign-off's bench may not look inside the design, so the project's own
clock-gate check (``make gate-check``) runs the top-level testbench with the
clocks watched at the output pin of each clock-gate cell, ``u_icg`` inside
``u_lane0_gate``, ``u_unwrap_gate``, ``u_fit_gate`` and ``u_tracker_gate``. It
checks every run on the RTL and the runs ``lone``, ``idle`` and ``sustained``
on the synthesized and the final netlists of both levels (``make
gate-check-netlist``, part of ``make signoff``), where synthesis and layout
keep those instance names (flattened, as ``\u_fit_gate.u_icg``) and the top's
nets that mark the windows. ``make gate-check-bad`` runs it on hand copies of
mutants 4, 24, 101 and 104 (see Mutation survivors), each of which must pass
the testbench and give stray edges on its unit's clock.

Resets
------

``rst_core_n`` and ``rst_axil_n`` are asynchronous, active low, and synchronized
by two flip-flops in their own clock (``ptm_reset_sync``). ``ptm_reset_control``
stages each of them:

* The port reset of a domain is the synchronizer's second stage ORed with the
  logic reset. It clears the domain's ready and valid outputs and opens every
  clock gate.
* The logic reset is the second stage registered once more by ``clk_axil``, so
  the logic of both domains enters and leaves reset on a ``clk_axil`` edge, one
  ``clk_axil`` cycle after the ports close.
* On release the logic reset and the port reset fall at the same edge and the
  registered ready outputs rise one cycle later.

The core logic reset goes to ingest, deal, unwrap, fit, timestamp, slot phase,
tracker, event log, histograms, telemetry and registers, and to each lane's
``rst_n``, which the lane registers once. Each domain sees the other's reset.
While either is in reset the core discards a captured host request and sets its
acknowledge equal to the request. The host port offers no ready while the core
port reset is high or while the acknowledge differs from the request, and a
transfer it accepted as the core entered reset ends with SLVERR.

A reset of the core alone clears every snapshot in flight, the tracker's
previous SOP and window, the configuration, the counters, the event log pointers
and the result registers. The histograms clear themselves in the 257 cycles that
follow. The host port keeps its state and resumes when the toggles match. A
reset of the host port alone clears the AXI4-Lite handshake and its pending
response. The core finishes an access that it has already started (a histogram
or event-log access) without answering it, and serves no new request until it
has, so a request made after the reset cannot take the old answer. The stream,
tracker and configuration are not disturbed.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage that the reset must clear
     - ``rst_core_n``
     - ``rst_axil_n``
   * - asynchronous capture, an edge may be missed
     - 1 ``clk_core`` cycle
     - 1 ``clk_axil`` cycle
   * - two-flop synchronizer
     - 2 ``clk_core`` cycles
     - 2 ``clk_axil`` cycles
   * - ready and valid registers
     - 1 ``clk_core`` cycle
     - 1 ``clk_axil`` cycle
   * - alignment to ``clk_axil`` by the staging flop
     - none, the second stage is then high for at least 3 ``clk_core`` cycles
     - none
   * - clock-gate latch
     - none, opened by the port reset a cycle ahead of the logic
     - none
   * - lane input register
     - delay only
     - none
   * - host handshake
     - none, the transfer is cut with SLVERR
     - none, the first stage is then high on at least 3 ``clk_axil`` edges
   * - longest host access
     - none
     - none, the core finishes it unanswered
   * - minimum low time
     - 4 ``clk_core`` cycles (3.8 ns)
     - 4 ``clk_axil`` cycles (7.5 ns)

The ready and valid outputs must be low before the reset port rises, so the
synchronizer and the output registers count in full, after one cycle for an
edge that the capture may miss. The ``clk_axil`` staging flop needs the second
synchronizer stage high for two ``clk_core`` cycles to hold the logic reset for
at least one ``clk_axil`` cycle, which is two ``clk_core`` edges. The lane sees
its registered reset at the first of them and resets at the second. The host
port clears its request toggle one ``clk_axil`` cycle after its ready and valid
outputs, and the core's view of the host reset must last until the cleared
toggle has reached the core. That needs the first synchronizer stage high on at
least two ``clk_axil`` edges, and with one edge fewer the core serves the last
transfer again. The longest host access (about 520 ``clk_core`` cycles, a clear
accepted during the clear that follows a core reset) does not enter the host
reset length, because the core finishes it without an answer and holds the next
request until it has, but the first transfer after a host reset can wait that
long.

Modes
-----

``func`` runs both clocks at their functional periods with ``scan_en`` and
``test_mode`` at 0. In ``shift``, ``scan_en`` and ``test_mode`` are 1 by case
analysis and both clocks run at 10 ns. ``test_mode`` makes each synchronized
reset follow its port, so the tester controls reset directly. Every flip-flop is
on a scan chain. There are eight chains: 0 to 3 at the top, 4 and 5 in lane 0, 6
and 7 in lane 1. With one lane chains 6 and 7 are empty and their outputs stay
low. Chains never mix clock domains and never end on a synchronizer's first
stage. Scan flip-flops replace plain ones and the chains are stitched after
placement, so ``scan_out`` is tied low in the RTL.

Levels and sizes
----------------

The lane is hardened as a macro of its own, because it holds most of the logic
and every copy is identical. It is placed once for each lane, ``u_lane0`` at R0
in the north and, with two lanes, ``u_lane1`` at MX in the south. Its data,
test and reset ports are on its south edge, which faces the centre band. Its
clock pin is on the north edge next to the top's clock port (see Clock tree),
its signals use M2 to M6 and its supply pins are M7 straps.

The size limits are twice the cell counts of trial synthesis, which finds
18,800 flip-flops in one lane. The first estimate was made before the lane's
arithmetic was fixed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - First estimate
     - Trial synthesis
     - Limit
   * - ``ptm_lane``, each
     - 22,000
     - about 150,000
     - 300,000
   * - ``ptm`` own cells
     - 18,000
     - about 27,000
     - 54,000

The lane's size comes from the depth of its CORDIC chains, one iteration a
stage (see Log lane). Each stage carries its working words, and the delay lines
that carry the bin, its flags and the rotation vector alongside the CORDIC
chains hold about 8,400 flip-flops. Every flip-flop adds its share of the clock
tree, scan and hold repair.

``LANES`` is set once, after the first synthesis and a trial placement, to the
value that puts the placed cell count nearer 50,000, and the lanes are not
narrowed to change the count. One lane is nearer, so the block is built with
``LANES`` = 1, the default of ``ptm``.

Floorplan
---------

Utilization is the standard-cell area of both levels plus the SRAM area, over
the top's core area, and its target is 48%. It is measured by the project's own
script. Sign-off's own utilization figure counts each lane at its outline and
reads higher, so it is not the target.

The first estimate sized a square core before synthesis, for both lane counts.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Area, first estimate
     - Two lanes
     - One lane
   * - standard cells (62,000 or 40,000 at about 0.14 um2)
     - 8,700 um2
     - 5,610 um2
   * - SRAM: 3 x 256x128 (16.72 x 84 um) + 3 x 256x64 (16.72 x 42 um)
     - 6,320 um2
     - 6,320 um2
   * - core area at 48%
     - 31,300 um2
     - 24,860 um2
   * - square core side
     - 177 um
     - 158 um

With two lanes, the first estimate put the lanes in bands 102 um wide
(177 - 75) and 50 um high at the north and south edges of a 177 um core, east
of a 75 um west column, with a centre band of 77 um between them for the deal,
unwrap, fit, tracker and the small SRAMs. A lane of 22,000 cells (about
3,090 um2) then filled its 5,100 um2 outline to about 61%. With one lane
``u_lane1`` and its band went, and the 158 um core left an 83 um wide east part
for a lane of about 83 by 62 um. None of these sizes is used by the layout.

Because the synthesized lane is far larger than the first estimate, the flow
derives both outlines from measured cell areas. The top's outline is
near-square (aspect at most 1.3:1). The lane floorplan takes the top's square
side from the lane's own cell area, the top's cell area and the SRAM area at
48%, gives the lane the width east of a 76 um west column, and gives it the
height that a 60 um centre band leaves. The top floorplan sizes its own core
from the same kind of sum, and fails when the aspect exceeds 1.3. Both
floorplans take the frozen lane cell area from their settings, and the top
also its own frozen cell area, so that a later synthesis, whose area differs a
little, keeps the outline.

RTL freeze
~~~~~~~~~~

The RTL is frozen. An RTL change needs a reason from a report, a review or a
failing test, and the reason must be given in the change's commit message. The
telemetry beat count behind ``tlm_tlast`` and the host response codes have a
reset, because the four-state reset check finds them unknown after reset
otherwise (finding L2 of the Elbaite-PTM design review).

The frozen RTL's synthesized cell areas give the following outline, for one
lane.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - lane cell area (one lane)
     - 19,653.7 um2
   * - top cell area
     - 3,934.2 um2
   * - SRAM area
     - 6,320.2 um2
   * - sum
     - 29,908.1 um2
   * - core area at 48%
     - 62,308.5 um2, a square of 249.6 um
   * - top core, rounded up to the placement grid and to four rows
     - 249.696 x 250.560 um, aspect 1.00, 47.8%
   * - top die, 2.16 um margin on each side
     - 254.016 x 254.880 um, 64,743.6 um2
   * - lane outline, 1.08 um margin on each side
     - 173.232 x 189.270 um, 61.4% of its core at synthesis

The lane floorplan takes the top at the trial top's synthesized 3,912 um2 and
the SRAMs at 6,320 um2, so its square side is 249.5 um rather than 249.6 um.
The lane's width is that side less the 76 um column, rounded down to 0.432 um
(173.232 um). Its core height is that side less the 60 um band and
the two margins, rounded down to whole rows (693 rows, 187.110 um). Because the
top core is rounded up, the utilization at the floorplan is just below 48%.
Placement, the clock tree and repair add cells, so the routed figure is higher
(see the run records).

The frozen outline holds one lane. Two lanes of 189.270 um do not fit the
250.560 um core height, so a build with ``LANES`` = 2 needs a new outline
derived for two lanes.

Regions
~~~~~~~

The top floorplan places the lane at the north-east corner of the core and
the west column takes the width that is left. The positions below are those of
the floorplan of the run "Top rebuild" (flow of a9b652e), in die coordinates
with the origin at the die's south-west corner. The core spans x 2.160 to
251.856 um and y 2.160 to 252.720 um.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Region
     - Place (um)
     - Contents
   * - west column
     - x 2.160 to 78.624 (76.464 wide), full core height
     - The 12 um ingest channel on the west edge, then S0 (R0, pins west)
       at x 14.160, S1 (MY) back to back with S0 at x 30.880, the 12 um
       shared channel and S2 (R0) at x 59.600, all at y 85.344 to 169.344.
       Host port, registers and telemetry lie north of them and the test
       logic south.
   * - lane
     - x 78.624 to 251.856, y 63.450 to 252.720
     - ``u_lane0`` at R0, pins on its south edge
   * - centre band
     - x 78.624 to 251.856, y 2.160 to 63.450 (61.290 high)
     - Deal at the west end, unwrap and fit in the middle, tracker at the
       east end. The two event-log SRAMs sit back to back at x 189.696 and
       206.416, and the histogram SRAM at the east core edge at x 235.136,
       behind a 12 um channel, all at y 11.904 to 53.904.

With one lane the centre band lies along the south edge of the core. With two
lanes ``u_lane1`` would take the south edge at MX, pins on its north edge, and
the band would lie between the lanes.

The column width follows from the buffer SRAMs. A 12 um channel in front of
every SRAM would need 3 x 16.72 + 3 x 12 = 86 um, so S1 is mirrored back to back
with S0 and S1 and S2 share one channel: 12 + 16.72 + 16.72 + 12 + 16.72 =
74.2 um, and 76.2 um with the 2 um halo east of S2. The three 256x64 SRAMs are
placed in the centre band beside the tracker that uses them. In the first
estimate's 177 um core, stacking all six SRAMs in the column would have needed
84 + 42 + 42 um of its height and left no halo.

The FDE pins lie along the west edge beside the buffer SRAMs. Host, telemetry,
alarm, clock and reset pins lie on the north edge above the west column, and
test pins on the south edge below it. East-west data crosses the buffer SRAMs on
M6, the only horizontal layer that their views leave free, at most 384 wires
over each SRAM, about a third of its M6 tracks. The centre band is expected to
be the most congested place, so the deal and fit keep their wide registers next
to the lane pins they serve. The placer's density target of 0.55 spreads the
band, and soft blockages keep logic out of the SRAM channels. The band has no
blockage of its own, because one with a density limit stalled the detailed
placer.

Power grid
----------

The standard-cell rows have M1 and M2 rails, with M5 and M6 straps over
standard-cell areas only. An M8 and M9 mesh over the whole die carries nothing
else, and the top is fed over its M9 pins. The SRAM supply pins (M4) are reached
by M5 straps and the lanes' M7 straps by M8. Signals route up to M7.

The static IR-drop limit of 3% per rail is shared between the levels because
their drops add: at most 2.0% at the top and 0.9% inside each lane. The drop
analysis counts 2.0 mW for each 256x128 SRAM and 1.2 mW for each 256x64, 9.6 mW
in all. The standard-cell power at full load is set after the first synthesis.

Clock tree
----------

One ICG per unit sits near the clock root, so that with no traffic only the
root, the gates, the timestamp, the slot phase and the control state toggle.
Idle standard-cell power must stay at or below 14% of full load, where full load
is back-to-back snapshots.

The lane's own tree sets the depth of the whole block, because every top
register is balanced to the lane's registers. The lane's clock pin is therefore
on its north edge, 6 um from its west corner, next to the top's ``clk_core``
port, and the lane's tree is built from SLVT buffers (BUFx16f at the root,
BUFx4 to BUFx12f below, leaf clusters of at most 20 sinks within 35 um, clock
wires estimated on M5).

At the top, ``clk_core`` enters on the north edge, over the lane's north-west
corner and beside the lane's clock pin, where the lane's registers want it. Most
gated registers of the top (the tracker, the fit, the unwrap, the histogram,
the event log and the registers' unit) are in the band south of the lane, about
200 um away, so the gates are clocked from a trunk of their own and not from
leaves of the builder's tree:

* A BUFx16f beside the port starts the trunk. The lane's clock gate (upsized to
  ICGx4) sits beside the lane's clock pin and hangs on that first buffer.
* The trunk runs straight down, west of the lane's halo, to the band, at the
  median height of the band's gates, and then east and west along the band.
  Its buffers (SLVT BUFx16f) are placed by query at computed points: one every
  80 um of run, moved back along the run where a point falls on a macro or its
  halo, and one at a run's end that is more than half a step on.
* The band's gates are taken in order along x, in groups no wider than 25 um,
  and each group gets a BUFx16f at its centre, fed from the trunk where the
  trunk passes it, so that no trunk buffer drives many gates' wires. A gate
  north of the band hangs on the nearest buffer of the run down.
* Each unit's own gate (ICGx4) stays where the builder put it, at the root of
  its unit's tree, with that tree below it.
* The gates that synthesis infers inside the fit and the tracker keep their
  place and their enables, and their own trees, but hang next to their unit's
  gate: in groups of ten along x, each group on a BUFx16f at its centre fed
  straight from the unit gate's output. The builder's tree above them, and the
  delay it adds to pad them to the unit's register tree, are removed, so one
  tree and two gates lie in series instead of two trees and two gates.
* The builder's delay buffers between a port and its register tree are
  removed. The ``clk_axil`` port's gates hang on a BUFx16f beside that port.

Planned arrivals at SS on placement parasitics, mean of early and late, from the
clock-tree stage of the trial that fixed these settings (run record "Top clock
structure"): about 50 ps at the port's buffer, 130 ps at the foot of the run
down and 230 ps at the output of a unit's gate in the band; the fit's and the
tracker's own registers 373 and 371 ps, the unwrap's 315 ps, the port's own
register tree 270 ps; the lane 332 ps (its pin about 93 ps, plus the routed
lane's own 239.5 ps); the deepest branch, the tracker's largest inferred gate
(186 registers, a tree of three levels), 405 ps. The target is therefore about
405 ps, set by the tracker and not by the lane.

Every branch (the registers of a port's own tree, each clock gate's registers,
the lane, each SRAM) is then brought to one target with SLVT BUFx4 buffers, to
within 15 ps. A branch is delayed at the topmost cell of its tree that feeds its
registers and no other gate, or, for a gate with no other gate below it, in
front of the gate. The target is the latest branch after the tree is built, so
no branch is delayed further than the deepest one needs.

The SRAMs' clock pins are taken off the tree before the builder runs. Each SRAM
then gets its own buffer, beside the nearest leaf buffer of its clock's tree and
fed from the net above that leaf's input, so that it sees the clock about a
buffer's delay ahead of the registers next to it and the 25 fF clock pin stays
off the tree's shared nets. An SRAM aims 15 ps ahead of the target. This gives
the write inputs margin against the SRAM's 50 ps hold time and gives the read
path the same time. The ``clk_axil`` tree is balanced to the same target, which
puts its crossing registers at the insertion delay of ``clk_core``, and
registers on port paths are kept within 30 ps of their clock's mean arrival.
At the top, a port register still outside that bound on the routed database
gets a clock buffer of its own in the slew stage. An early one's buffer is fed
from its own leaf. A late one's buffer is fed from a nearby net of the same
branch, the one that brings it closest to the mean.

Once the tree is built, the scan chains are stitched again leaf by leaf. The
flip-flops of one leaf follow each other in a chain, so most shift paths launch
and capture on the same leaf net and need no hold buffer for the skew between
leaves. Hold is repaired only after the tree, with the platform's default cap
on repair buffers. At the top the repair covers about 640 SRAM inputs, whose
hold time applies at every corner, and the lane inputs at FF. The top's repair
after the tree may use the kit's delay cells HB1xp67 to HB4xp67 (RVT and LVT),
which the flow's list of cells not to use otherwise bars with every cell of
fractional drive; they give more delay a cell than the BUFx2 that repair
otherwise strings.

Each lane timing view is written for one corner by its own OpenROAD run, from
constraints without a driving cell on the clock. Timing across the hierarchy is
checked flat from both levels' netlists and parasitics.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - External delay
     - Left inside the block (setup, less 28 ps uncertainty)
   * - FDE stream in, ``fde_tready`` out
     - 376 ps
     - 537 ps
   * - telemetry and ``alarm`` out, ``tlm_tready`` in
     - 518 ps
     - 395 ps
   * - AXI4-Lite in and out
     - 847 ps (45% of 1,882 ps)
     - 1,007 ps
   * - unwrap loop register to register
     -
     - about 300 ps used of 913 ps
   * - lane stage, one CORDIC iteration
     -
     - the rest of 913 ps, with the routed lane's slack in the README's targets table

Hold uses 8 ps of uncertainty and is met at FF as well as SS. SLVT cells are
used only where timing needs them and never above 35% of cells, because they
leak about ten times as much as LVT.

Verification
------------

``model/ptm.py`` takes the register writes and the stream beats with their
offsets and returns the telemetry beats, register values, histogram counters
and event log records.
``model/gen_cases.py`` builds each run's snapshots from a physical description
(SOP rotation, PMD vector, common phase per bin, amplitude and noise, quantized
to 12 bits with rounding half to even) and writes the stimulus and expected
results into tests/cases/<run>. You run the model's own tests with
``python3 -m unittest discover -s model``. They compare fitted SOPs, PMD
vectors, DGDs and speeds with the values that the snapshots were built from.

The top-level testbench checks every telemetry message, record, histogram
counter, alarm and register read against the case files. It takes the lane
count from the ``STATUS`` value in the case's regs.hex and predicts
``fde_tready`` on every write slot from the banks in use. ``model/gen_cases.py``
writes cases for one lane unless it is given ``--lanes 2``, and it places every
beat on the first write slot at or after its planned offset at which a bank is
free, so the sustained run stays back to back. The Verilator build
(``make sim``) uses behavioural models of the SRAM macros and the clock-gate
cell from tb/, because the kit's SRAM models OR the written data into the old
word and would corrupt every reused snapshot bank.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - sustained
     - 8 back-to-back snapshots with summaries and one event, the power
       workload, prints ``FIGURE snapshot_cycles N``
   * - idle
     - no stream, register writes and reads only
   * - lone
     - one snapshot followed by idle
   * - branch
     - rotations crossing half a turn between bins 169 and 170 and between 340
       and 341, and a whole turn (``v = 0``) at bins 331 and 330
   * - phase_wrap
     - a common phase ramp over several turns, and a jump across half a turn
       between bins 100 and 101
   * - drift
     - SOP drifting from 0.47 to 0.53 turn, then bin 0 held at half a turn
       while noise flips its principal value
   * - host
     - updates on counters 0, 1, 256 and 257 only, with host writes and clears
       on their words
   * - events
     - 260 events opened and closed with ``tlm_tready`` low until the stream
       ends, so 3 records are lost, after an early and a missing ``fde_tlast``.
       Then snapshots A A B B A A B (identity bins, then half turns about +x)
       with telemetry held and two single-cycle readies moved a cycle at a
       time, until a new alarm arrives as the engine takes the waiting one:
       each alarm must leave at most once and in order
   * - extremes
     - two snapshots at the edges of the lane and fit arithmetic. The first
       places two slopes next to the fit's rounding edges and ends with a bin
       whose half-angle vectoring is decided by its last iterations. The second
       carries full-scale half turns about each axis, bins where the axis
       clamp acts, most negative and mixed full-scale entries, and random
       full-range entries in every fourth bin from 460 up
   * - reset_core, reset_axil, reset_both
     - three snapshots, with the bench's resets before and during them, each
       at its minimum low time. A reset either falls after a falling
       ``clk_core`` edge or just after a rising edge of its own clock, which
       its synchronizer then sees on one edge fewer, as after a missed
       capture. At every release the port's ready and valid outputs must be
       low. reset_axil first holds a response over a host-port reset, starts
       a read at the first ``clk_axil`` edge after one, cuts a histogram clear
       with one, and writes ``THRESHOLD``, ``CTRL``, ``WINDOW`` and
       ``HIST_CFG`` as the last transfer before a core reset and a host-port
       reset, expecting each at its reset value, because the core must not
       serve the held transfer again

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - File
     - Line (hex digits)
     - Meaning
   * - config.hex
     - ``{addr[15:0], data[31:0]}`` (12)
     - register writes before the stream, in order
   * - stream.hex
     - ``{offset[31:0], ctrl[7:0], data[383:0]}`` (106)
     - a beat driven in the cycle ``offset`` cycles after the anchor, the
       first cycle with ``fde_tready`` high after reset (timestamp 2).
       ``ctrl[0]`` is ``fde_tlast``.
   * - tlm.hex
     - ``{3'b0, tlast, data[63:0]}`` (17)
     - expected telemetry beats. The order across message types follows the
       model's priority and may be compared per type.
   * - regs.hex
     - ``{addr[15:0], data[31:0]}`` (12)
     - register reads at the end and their expected values
   * - hist.hex
     - ``{valid[3:0], count[31:0]}`` (9)
     - 512 counters. Valid 1 is compared, 2 marks a counter that the bench's
       own host writes also change.
   * - log.hex
     - ``{valid[3:0], record[127:0]}`` (33)
     - 256 slots, valid 1 where a record was written since the last reset
   * - meta.hex
     - 32-bit words (8)
     - beats, telemetry beats, register reads, summaries enabled,
       ``tlm_tready`` pattern (0 always ready, 1 low until the stream ends,
       2 random with the seed in the next word), seed

Every file begins with a comment line saying that it is generated. The events
run needs 524 snapshots, because an event lasts at least two snapshots and the
log overruns only after 257 records. The other runs hold at most eight.

Mutation survivors
~~~~~~~~~~~~~~~~~~

The sign-off mutation check runs the top-level testbench on ``ptm`` and on the
lane in place (``u_lane0``). The lane's sign-off also runs the lane's own
testbench, which drives the lane's ports directly, as an extra bench that
counts for the coverage and mutation checks but not at a release. The mutants
in the following table survive the top-level testbench. None of them changes
a port of ``ptm`` within a run of that testbench, so they are listed with
their reasons. Lane mutants 90 and 97 are caught by the lane's own testbench.
The numbers are those of the default draw.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Mutant
     - Change
     - Reason
   * - lane 90
     - a constant bit inverted where a moment saturates high, so that the
       high limit of ``S1`` y is overwritten by the low one
     - Saturation needs a sum of at least 2^39 in magnitude. Every snapshot
       reaches the lane as exactly 512 bins from bin 0, ``|R|`` is at most
       32,768 + 4 x 15 x 16,384 = 1,015,808 and the ``|f|`` of a snapshot add
       up to 131,072, so ``|S1|`` stays below 1.34 x 10^11 (under 2^37) and
       ``|S0|`` below 2^29 (see Ingest, slots and banks, and Unwrap terms,
       unwrapped vector and moments). The lane's own testbench catches it,
       because it sends 2,100 bins about a diagonal axis at ``f`` = 511 and
       again at -511, which saturate all three ``S1`` sums both ways.
   * - lane 97
     - ``rv_last`` stuck at 0
     - ``ptm`` leaves lane 0's ``rv_last`` unconnected, so no output depends
       on it. The lane's own testbench checks ``rv_last`` on every bin and
       catches it.
   * - lane 108
     - the lower saturation of ``r`` never taken
     - After their clamps ``theta`` is at most 2^15 and every component of
       ``n`` at least -2^14, so ``theta n`` is at least -2^29 and rounds to
       -32,768 at the lowest. The condition is never true, and the value it
       would select equals the rounded one (see Matrix logarithm). The
       mutant is equivalent.
   * - top 7
     - bit 15 of a moment's high half read as 0 in the positive saturation
       test
     - The test changes only for a high half of 2^15 or more, which is a sum
       of at least 2^39, so the bound given for lane 90 applies.
   * - top 100
     - the host-port reset ignored where an idle core decides to latch
       ``TIME_HI``
     - A held ``TIME_LO`` read served again during a host-port reset would
       load the latch with bits 47 to 32 of the timestamp. The core reset
       clears both, and those bits stay 0 for 2^32 cycles (4.04 s), so no
       run of the testbench can see the difference. The same reset with a
       held ``THRESHOLD`` write, which does show, is checked by reset_axil.
   * - top 4
     - the fit's read flag never falls after the first fit
     - The lane and unwrap clocks keep running between snapshots, against
       Gate windows. Caught by the clock-gate check.
   * - top 101
     - bit 6 of the drain count stuck at 1
     - The drain count never reaches 0, so the lane and unwrap clocks keep
       running between snapshots, against Gate windows. Caught by the
       clock-gate check.
   * - top 24
     - the fit's clock gate held open by its test enable
     - The fit's clock keeps running while it is idle, against Gate windows.
       Caught by the clock-gate check.
   * - top 104
     - the tracker's busy flag set whenever ``record_valid`` is low
     - The tracker's clock keeps running while it is idle, against Gate
       windows. Caught by the clock-gate check.

Mutants 4, 101, 24 and 104 are not equivalent to the design that this
specification describes: each gives a unit clock edges outside its gate window
(see Clocking, Gate windows), and those windows are how the block meets the
idle-power target. They change no port of ``ptm``: no port shows a clock, and
each unit starts every value that a result reads afresh. The lane pipeline has
no feedback outside its moment sums, which restart at ``in_first``. The unwrap
takes its bin 0 context and ``k`` only on a valid bin 0 and gives bin 0 the
saved axis. The fit restarts its schedule and reads the moments again for every
snapshot, and the tracker clears its sums at ``fit_valid`` and captures its
free-running engines a fixed number of steps after their load. So the
top-level testbench passes with each of them, and the sign-off's mutation check
keeps them as survivors: its bench may not look inside the design, and its
mutated copy of ``ptm`` is one flattened module whose internal nets are
renamed, so no extra bench could name the nets that mark a gate window. The
project's clock-gate check catches a hand copy of each, on the lane clock (4,
101), the fit clock (24) and the tracker clock (104), in the runs ``lone`` and
``sustained`` and, for 24 and 104, ``idle``.

Top mutant 7 cannot be caught by an extra bench at the top as lane 90 is at
the lane: the mutation check mutates ``ptm`` flattened into one module, so an
extra bench of the top drives the ports of ``ptm``, where the bound given for
lane 90 holds. It stays listed with that bound.
