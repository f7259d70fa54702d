Chroma limit (review case S1)
=============================

Review case S1 showed that a still block whose hue reverses from one frame to
the next matches at (0,0) with rating 15, so that its temporal chroma ``T`` is 0
and all the colour goes to luma. The rating sees luma alone and cannot catch
it. The fix is in the blend: a sample whose temporal chroma lies further than
``CHROMA_LIMIT`` (bank 1, register 5, reset 32) from its 2-D chroma takes the
2-D chroma (weight 0). The register travels with the other output settings to
every stripe on ``cfg_chroma_limit``, and the version field of ``CAPABILITY``
is now 2.

Bench and model
---------------

The new case ``hue_reversal`` has eight upright bars on luma 400: six with
chroma 85 in 45-degree hue steps, one at 16 and one at 32 and 33, on both sides
of the reset limit. The hue reverses every frame. Field 2 rates 11 and field 3
rates 15 with SAD 0 at (0,0).

===============================================  ==========================================
run                                              result
===============================================  ==========================================
``hue_reversal`` on the RTL before the change    fails at field 2: C 0x01a, model 0x055
model tests, rule removed from the model         12 tests fail
model tests, ``>=`` in place of ``>``            3 tests fail (rule by hand, hue reversal,
                                                 case files)
model tests on the model as specified            84 passed
unit benches (register file, stripe blend)       9 of 9 pass
``signoff --only lock,design,bench,coverage,     top: bench 15 of 15, coverage 98.7% lines,
mutants`` (s6 verify)                            96.9% branches; stripe: bench 12 of 12,
                                                 coverage 98.5% and 96.2%
===============================================  ==========================================

With the check off (``CHROMA_LIMIT`` 0x07FF) field 3 of ``hue_reversal`` gives
C = 0 and Y equal to the input sample, as before the change. At the reset value
every sample whose chroma exceeds 32 keeps it exactly, and the others lose at
most 32.

The limit has a cost in the still-bars case: at the bar edges between block
rows, 2,112 of 6,144 samples now keep the 2-D chroma, where the temporal chroma
was exact. The model test that expects exact separation of still bars therefore
writes ``CHROMA_LIMIT`` 0x07FF, and a second test holds the reset value to the
promise that ``C`` stays within the limit of ``C2d``.

Mutants
-------

The stripe's draw changed with the new text and it caught 26 of 30 (86.7%, bar
85%) and 16 of 20 control mutants. The top drew the same mutants as before and
caught 25 of 30 (83.3%, bar 85%), with the same five survivors (3, 16, 25, 27,
31; runs/mutants.rst gives each one's reason). Survivor 16 is the
``settings_xfer`` mutant that was 15 in the last draw.
