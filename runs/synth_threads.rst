Thread counts of synthesis (synth_threads)
==========================================

Every OpenROAD stage sets its thread count from ``THREADS`` or
``ROUTE_THREADS``, and OpenROAD and OpenSTA sessions without
``set_thread_count`` report one thread (``sta::thread_count`` in a bare
session of each). Synthesis set nothing. We ran the processor's synthesis
with the make rule's environment and sampled the Yosys process's thread
count every 5 ms:

=====================================================  ====================
settings                                               most threads at once
=====================================================  ====================
none (the script as it was)                            16
``read_slang --threads 4``                             7
``read_slang --threads 4``, ``YOSYS_MAX_THREADS=4``    5
=====================================================  ====================

slang parses on as many threads as the machine has cores, and some Yosys
passes use a pool of the same size, so both are now given ``THREADS``.
Under ``strace`` the run without settings started 322 threads, and the one
with both settings 267. The processor's netlist from every variant, and the
top's with both settings, equals the current build's ``1_synth.v`` byte for
byte. These runs read the register file's Liberty copy without its leakage
(Implementation flow notes, Macro power), so that change leaves the netlist
as it was too.

KLayout wrote the processor's GDS in one thread. The Yosys runs of the tests
(``make top-cells``, ``make top-timing`` and the four-state conversion) were
run once with the new settings and passed. The CI run as a whole was not
repeated.
