===========================
Protocol model runs
===========================

1. Setup
========

The models were run with ``make model`` on a 15-thread x86-64 host with rumur
v2025.02.02 and GCC 12.4, compiling each verifier with ``cc -std=c11 -O2
-mcx16``. Every variant is generated into ``build/model/`` from scratch. The
reference model tests were run with ``python3 -m pytest -q
tests/test_model.py`` under Python 3.11.

2. Results
==========

The last full run of ``make model`` gave the results in the following table,
and ``make model`` ended with status 0. Counterexample state counts change
from run to run, because the verifier searches with several threads.

==================================  ==============  ============  ======
Variant                             Result          States        Time
==================================  ==============  ============  ======
``merge``                           pass            6,788         0.0 s
``exchange_base_fixed``             pass            30,293,760    67.0 s
``exchange_eco_fixed``              pass            33,258,680    74.9 s
``exchange_base_fixed_duplicate``   pass            26,179,836    53.3 s
``exchange_eco_fixed_duplicate``    pass            26,179,836    56.1 s
``exchange_base``                   F3, duplicate   808           0.0 s
``exchange_eco``                    F3, duplicate   555           0.0 s
``exchange_base_ring``              F1, deadlock    774           0.0 s
``exchange_base_clear``             F2              1,287,005     2.1 s
``exchange_base_inflight``          F3              241,209       0.4 s
``exchange_base_tag``               F4              14,038        0.0 s
==================================  ==============  ============  ======

The two duplicate variants have the same state count because they leave out
the probes, and the revisions differ only in the probe enable, which these
variants check only at each write.

The reference model tests gave ``19 passed``.

3. Faults found
===============

The protocol as stated fails in both revisions. The first error is always a
duplicate last flit merged behind its original:

.. code-block:: text

   Assertion failed: build/model/exchange_base.m:450.5-52: duplicate last flit merged
   Rule "inject", i: 1, last: true, repeat: true fired.
   Rule "accept from link", i: 2 fired.
   Rule "head merge", i: 1 fired.
   Rule "inject duplicate", i: 1 fired.
   Rule "head merge", i: 1 fired.

The cause is that rules 2 and 3 see only written last flits, so a last flit
between the head and its write is invisible to the flit behind it (F3). With
the other fixes applied the same window drops a live frontier n+2 flit. Three
further faults were isolated the same way: the ring can fill and deadlock
(F1), ``probe_frontier_done`` and ``probe_enable`` stay high from the end of
level n until the sweep of its image starts, so level n+2 can run on frontier
n (F2), and a duplicate that arrives after its frontier is complete is merged
into frontier n+2 (F4). The traces and proposed fixes are in Frontier
exchange protocol models, section 5. The fixes are not yet in the
specification, so the passing variants check the protocol with all four fixes
applied.

4. Size reductions
==================

The first configuration, with links, slice FIFOs and merge pipelines of two
flits, probes at every chip and the duplicate, did not finish. The runs that
decided the final size are given in the following table.

==========================================================  ==============  =======================
Configuration                                               Limit           Outcome
==========================================================  ==============  =======================
depths 2, probes and non-last flits at every chip           600 s           188,620,000 states, not finished
link and pipeline 1, FIFO 2, fixes F1 and F2                300 s           83,230,000 states, not finished
link, FIFO, pipeline 1, non-last flits at one chip, F1, F2  300 s           34,583,264 states, 122 s, pass
same, clear sweep in one step                               300 s           10,311,416 states, 27 s, pass
pipeline 2, duplicate, no probes, all fixes                 300 s           87,260,608 states, 262 s, pass
==========================================================  ==============  =======================

The last row passes but was left out of ``make model`` because it runs too
close to the limit, so the duplicate variants use a pipeline of one flit.

5. Checks of the checks
=======================

``merge.m`` with ``BYPASS`` set to false fails the invariant "memory equals
the merged reference when the pipeline is idle" after 6 cycles (1,299 states), with two IDs
of one word read back to back. This run is not part of ``make model``. Each
counterexample variant in ``make model`` must report its own fault, so a
change that hides one of them fails the target.

6. Not run
==========

No model covers more than three chips, more than one slice per chip, or the
resets after the first. The reference model has not yet been compared with
the RTL.
