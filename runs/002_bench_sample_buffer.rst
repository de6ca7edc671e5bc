========================================================
Run 002: first bench run on the full RTL, sample buffer
========================================================

The first run of the top-level bench on the complete RTL failed seven of its
eight runs. In the workload run 979 of 1,024 measurement records differed
from the model, while channel numbers, block indices, flags and offsets
agreed::

    MISMATCH [cycle 34830] channel 0 block 0 record mismatch
      got      0008a0036f0017f9e3ffffffb160015c000019fef4fffffc...
      expected 0008a0032c002159e3ffffffbad0013c00001438f9fffffc...

The dump record entering the engine already differed in its accumulators, so
the fault lay ahead of the engine. The words a lane loaded at swap-in equalled
the model's state, and its 256 sample pairs equalled the model's block except
pairs 181 and 183, which were zero. Those are the upper pairs of two buffer
words. The sample buffer took the upper pair from the wrapper's output
register one cycle after the lower pair, but a write in the gap cycle between
two reads changes the macro's output register, which then held the old
contents of the written address.

The buffer now keeps the upper pair in a register of its own in the read
cycle. The table below gives the bench before and after.

=============  =================  ===========
Run            Before             After
=============  =================  ===========
workload       979 of 1,024 bad   pass
core_reset     fail               pass
ring_reset     fail               pass
backpressure   fail               pass
refill         fail               pass
integrations   fail               pass
commands       fail               pass
registers      pass               pass
=============  =================  ===========

After the fix the workload printed ``FIGURE channel_samples_per_kcycle 21333``
and ``FIGURE forward_latency_cycles 5``. The same eight runs pass in the
four-state simulator. The bench did not yet build under the sign-off command's
own compiler options, which split large functions, and that was left open.
