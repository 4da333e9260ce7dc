First synthesis and the lane count
==================================

The whole RTL at ``LANES = 2`` was synthesized by the flow's ``make synth`` (ORFS Yosys with slang, hierarchy kept,
slow corner, LVT first with SLVT barred, empty adder map). It took 357 s and 620 MB.

::

   112087  1.6E+04 pinios_cpr
     7380  907.299 cpr_assembler
        4  917.296   fakeregfile_64x64
   Chip area for top module '\pinios_cpr': 15950.646520
     of which used for sequential elements: 3888.252720 (24.38%)

=====================  ===========
unit                   area (um2)
=====================  ===========
``cpr_ifft``           4,740
``cpr_fft``            3,880
``cpr_smoother``       2,130
``cpr_rotator``        1,860
``cpr_delay_buffer``   1,000 (917 of it the four macros)
``cpr_assembler``      907
``cpr_output``         749
``cpr_pilot``          541
others                 under 100 each
=====================  ===========

The count is 2.2 times the planned 50,000 cells. Most of the excess is in the two transforms, which hold eight
complex multipliers each and about 4,000 flip-flops of reorder storage, and in the smoother, whose 15-tap sum and
LMS update both finish inside one 32-cycle block. The locked planned size is 100,000 cells, and the size check allows
1.5 times that.

Lane count
----------

Only ``LANES = 2`` can be built, so the choice did not need a trial. Three lanes are refused because the radix-4
transform and the 64-bit memory word need a power of two. Four lanes are refused by the delay-buffer bound: the
block period halves to 16 cycles and the buffer then holds 128 cycles, while the look-ahead of four blocks takes 64
of them and the measured pilot, smoother and rotator path (``P + S + R`` = 50 + 18 + 13 = 81 cycles at two lanes,
with no faster design at four lanes in view) does not fit in the remaining 64. The RTL stops elaboration for any
other value. A four-lane design would also have doubled the cell count, which is already above the estimate.
