Queue depth from the first synthesis
====================================

The first synthesis of the full RTL set the queue depth. The netlist was
made by ``flow/vma/synth.tcl`` on the RTL of commit ``fbe3452``, with the
depth given to ``read_slang`` as ``-G QUEUE_ROWS=N`` and everything else as
committed. Counts are Yosys ``stat`` cells, buffers and the eight macros
included. Cell area leaves out the macros (8 x 284,538 um2).

============  ======  ==============  =====================
QUEUE_ROWS    cells   flip-flops      cell area (um2)
============  ======  ==============  =====================
3             62,947  7,867           453,217
4             71,033  9,731           521,882
5             80,851  11,603          594,216
============  ======  ==============  =====================

The customer's estimate is about 39,000 cells, and every depth lands above
it, because the delay-driven mapping for 80 MHz buffers and sizes the logic
in synthesis. Three rows per hart come nearest, so ``QUEUE_ROWS`` is 3. One
hart then sustains three rows in every four cycles, and the block's 256 bits
per cycle needs two harts, as the specification states.

No function was added or removed to reach a size. The sign-off limits carry a
planned size of 78,000 cells, twice the customer's estimate, so the sign-off
size check (at most 1.5 times the planned size) would pass far above the
customer's figure; the project's own record keeps the customer's 39,000.
