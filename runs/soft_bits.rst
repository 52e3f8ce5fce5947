Max-log soft bits in the model
==============================

Cause
-----

The requirements (Function, Demapper) ask for max-log LLRs. Release 1.2's
demapper computes the simplified form ``L_0 = y``,
``L_j = 2^(m - j) u - |L_(j-1)|``, which equals max-log only next to the
decision boundaries. At the outer level of a 16-QAM axis (``y = 3u``) it
gives ``3u`` where max-log gives ``4u``, and in the outermost region of a
4096-QAM axis (``|y| > 62u``) the first bit grows by 1 per input step where
max-log grows by 32. The specification now defines the soft bits as max-log
(Demapper, Soft bits), with the folded integer form that the RTL is to
compute, and the model computes them by a search over each axis's levels
(4769ffe). Its self-test
finds the integer form equal to the search for every 12-bit input, every axis
size from 1 to 6 and every bit.

This record gives the effect of the change on decoding, in the model alone.
No RTL was changed, and the new form was not simulated in RTL.

Run
---

The table was printed by ``python3 tools/compare_soft_bits.py`` at a2aa627,
which took 1,636 s on 2 processes. Its defaults are the loading codes 12 and
8, noise deviations of 0.51, 0.53 and 0.55 level units, 3,000 codewords at
each point and seed 1. Each codeword is a random full codeword
(``K`` = 14,232) sent by the model's transmitter on every subcarrier at one
order. The noise is Gaussian, its deviation is the given multiple of ``u`` of
the I axis with a log-normal spread of 0.2 per subcarrier, and each
subcarrier gets the reliability that matches its deviation,
``2^17 / sigma^2`` clipped to 1 to 255. At the nominal deviation that is 423
to 492 at 4096-QAM, so most 4096-QAM subcarriers carry 255, and 26 to 31 at
256-QAM. The same samples are demapped twice, with the simplified form,
which is kept in the script alone, and with the model's max-log form. Each
set of LLRs is decoded by the model's LDPC and BCH decoders. The script first
checks that its own framing gives the model's LLRs.

"LDPC wrong" counts the codewords whose 16,200 hard decisions after five
iterations differ from the sent codeword, "BCH failed" the codewords with
the failure flag set. "Channel bit errors" is the share of wrong LLR signs
before decoding (an LLR of 0 counts as a 0), and "LLRs changed" the share
of LLRs that differ between the two forms. "LDPC outcome differs" counts the
codewords that only one of the two forms decodes.

.. list-table::
   :header-rows: 1

   * - Order
     - Noise
     - Codewords
     - Channel bit errors
     - LLRs changed
     - LDPC wrong, simplified
     - LDPC wrong, max-log
     - BCH failed, simplified
     - BCH failed, max-log
     - LDPC outcome differs
   * - 4096-QAM
     - 0.51
     - 3,000
     - 1.14e-02
     - 14.2%
     - 47
     - 47
     - 0
     - 0
     - 0
   * - 4096-QAM
     - 0.53
     - 3,000
     - 1.30e-02
     - 14.1%
     - 701
     - 705
     - 6
     - 6
     - 4
   * - 4096-QAM
     - 0.55
     - 3,000
     - 1.46e-02
     - 14.1%
     - 2406
     - 2408
     - 437
     - 437
     - 2
   * - 256-QAM
     - 0.51
     - 3,000
     - 1.51e-02
     - 3.1%
     - 37
     - 37
     - 0
     - 0
     - 0
   * - 256-QAM
     - 0.53
     - 3,000
     - 1.73e-02
     - 4.0%
     - 1384
     - 1385
     - 107
     - 107
     - 3
   * - 256-QAM
     - 0.55
     - 3,000
     - 1.97e-02
     - 5.1%
     - 2975
     - 2975
     - 2381
     - 2381
     - 0

Result
------

At every point the two forms give the same number of BCH failures, and
their LDPC failure counts differ by at most 4 codewords of 3,000. Nine
codewords in all were decoded by one form only: eight by the simplified form
alone (four at 4096-QAM and 0.53, two at 4096-QAM and 0.55, two at 256-QAM
and 0.53) and one by max-log alone (256-QAM and 0.53). The wrong bits left
after LDPC decoding agree as closely, for example 1,992 (simplified) against
2,001 (max-log) at 4096-QAM and 0.53, and 8,279 against 8,265 at 256-QAM and
0.53. No codeword left BCH with wrong information bits and no failure flag.

The counts show no decoding gain from max-log soft bits in this decoder
(offset min-sum, 5-bit LLRs, five iterations) at these two orders and noise
levels. The change follows the requirements, not a measured gain. The two
forms differ only where ``|z_j|``, the distance from the input to the
nearest decision boundary of bit ``j``, is above ``2u``, and there both give
a soft value above ``2u``.

Not run
-------

Only full codewords, one seed, two orders and Gaussian noise were run, with
no shortened codeword, no other order and no channel other than the model's.
The stream cases of ``tests/cases`` did not change with ``make cases``,
because each of their codewords decodes to the same MAC beats with either
form, so the top-level testbench cannot tell the forms apart. The input unit
testbench compares the channel buffer with the model's LLRs and can. Run on
the released RTL (``python3 tests/unit/input/run_input_test.py --simulator
icarus --quick``), it fails with ``FAIL: 2752 errors``, as it must until the
RTL demapper computes the integer form.
