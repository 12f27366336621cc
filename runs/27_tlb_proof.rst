=========================================
Run 27: the translation sequencer's lines
=========================================

Coverage misses four lines of ``rtl/tl1_tlb.sv``, and run 20 judged them
unreachable by reading the RTL alone. Lines 148 and 149 are the arm of the
``WAIT`` state that returns to ``SEND`` when the MMU link is down, and lines
157 and 158 the default arm of the two-bit state register, whose fourth code
is never used. ``make formal-tlb`` (commit 8abe906) now decides each line on
the unit alone with SymbiYosys, and compares the results with the expected
table in ``formal/tl1_tlb_cover.expect``.

The unit is read with ``TLB_ENTRIES`` = 8 and its clock gates as the cell
model, with the properties bound in from ``formal/tl1_tlb_cover.sv`` and the
RTL unchanged. Reset is held in the first cycle and free after it. The
clock, scan enable, every MMU input and every request and flush input are
free. The link-up input is either free, or held to what the slice gives the
unit: ``core_link_up`` is a register that only the core reset clears and that
otherwise only rises, so once high it stays high unless reset was high in the
cycle before. Its 16-cycle hold after reset is left out, which lets the link
rise earlier than in the slice and only widens what is checked. The unit's own
credit assertion is removed from these runs, because the MMU's credits are
left free.

Lines 148 and 157 are covered as their branch condition in their state, and
lines 149 and 158 as the state change that only their assignment can make.
Each is proven with PDR, which decides a property for every depth, and the
cover tasks reach the plain ``WAIT`` state and a reset in ``WAIT``, so the
assumptions leave traces.

.. list-table::
   :header-rows: 1

   * - Line
     - Property
     - Link-up free
     - Link-up as the slice drives it
   * - 148
     - in ``WAIT``, out of reset, link down
     - reached at the 4th edge
     - proven unreachable (PDR, 5 s)
   * - 149
     - ``WAIT`` to ``SEND`` with no reset
     - reached
     - proven unreachable (PDR, 5 s)
   * - 157
     - out of reset in state code 3
     - proven unreachable (PDR, 4 s)
     - proven unreachable (PDR, 5 s)
   * - 158
     - state code 3 to ``IDLE`` with no reset
     - proven unreachable (PDR, 4 s)
     - proven unreachable (PDR, 5 s)

::

    formal: 20 of 20 results as expected

With the link free, the trace that reaches line 148 is a reset, a request
that misses the empty table with the link up, the MMU request sent with the
link up, and the link falling in ``WAIT`` with no reset. The slice cannot
give the unit that sequence, so no bench case follows from it.

The target was seen to fail three times on bad input, each on a scratch copy
of the unit. With the reset leaving the state in ``WAIT``, lines 148 and 149
were reached under the slice's link and the target reported 16 of 20 results
as expected. With ``SEND`` going to code 3 on a flush, lines 157 and 158 were
reached and it reported 12 of 20. With a 2-second time-out every task was
undecided, and it reported 0 of 20. sby hung once after its tasks timed out,
so the target bounds the whole run with a time-out.

Removing the dead arms
======================

Synthesis of the unit alone with Yosys, on scratch copies, gives 309
word-level cells as committed and 304 without both arms (4 multiplexers, 2
comparisons and one reduction fewer). Removing the default arm alone saves
nothing, because synthesis already treats code 3 as a hold. The counts after
technology mapping moved by hundreds of cells in either direction between
near-identical inputs and under three mapping scripts, so they show nothing.
The register count is unchanged. In coverage the four lines and their two
branch arms stop counting as misses. The sign-off coverage check was not run
on the variants.

Without the ``WAIT`` arm the unit relies on the slice's rule that the MMU link
falls only in a core reset. A later slice that drops the link any other way
would leave the sequencer waiting for good, so the property ``never_148``
should stay as an assertion with the change. The proof assumes reset in the
first cycle. In silicon the reset synchronizer can pass a low reset for an
edge or two at power-up, and a state code of 3 then holds until reset acts.
