Wire-length reports of the global-route stage (grt_wire_length)
================================================================

The top's global-route stage wrote its wire-length report with ``>``, which
OpenROAD's ``report_wire_length`` ignores, so no file came out of the last
top build. The report is now captured as the processor's was, and both
stages fail when it holds no layer. We ran both stages with ``THREADS=4`` on
copies of the current build's clock-tree databases (the top with the
partition views it was built with, and a scratch copy of the view check
without the obstruction comparison, as in finish_check).

The processor's stage took 984 s, and its report and timing equal the
build's::

    M2      108050.34um    26%
    M3      152233.32um    36%
    M4      79151.91um    19%
    M5      41049.12um     9%
    M6      33844.89um     8%

The top's first try wrote the report at the end of the stage, as the
processor does, and read 4,403 um in all (M2 988, M3 251, M4 2,658, M5
506 um). ``reroute_detoured_nets`` routes the detoured and trunk nets again
with ``set_nets_to_route``, after which the router holds those nets alone.
The report was moved to follow the first route, and the second try (442 s)
read the whole top::

    M3      111297.06um    19%
    M4      252915.27um    44%
    M5      60811.02um    10%
    M6      143003.88um    24%
    M7       5329.50um     0%

The report has no M2 line. The layer check passed on it. Neither run replaced
the build's databases. The check that a report without layers stops the
processor's stage was seen to fail in a session on a database without a
global route; the top's check (``check_wire_layers``) has its own cases in
``make backend-top-selftest``.
