Macro power without the view's leakage (signoff_power_view)
===========================================================

The processor's whole sign-off run (signoff_proc_revised) read 17.39 mW for
the eight register files, where the specification's IR target assumes 2 mW
a macro. The locked limits add ``macro_mw.fakeregfile_128x64 = 2.0`` to each
instance, so anything the view adds comes on top. Sign-off's instance report
of that run gives, for every macro, no internal power (the power groups are
already gone), 128.9 uW of leakage and 18 to 62 uW of switching::

    g_bank[0].u_bank/u_mem  fakeregfile_128x64  0.0  4.0579954657005146e-5  0.00012889999197795987  ...
    g_bank[4].u_bank/u_mem  fakeregfile_128x64  0.0  1.8467777408659458e-5  0.00012889999197795987  ...

The leakage comes from the view's ``cell_leakage_power : 128.900`` (uW).
The switching belongs to the ``rdata_out`` nets, whose power OpenSTA books
to their driver. The flow's copy of the view now drops the leakage as well,
and we repeated the power and IR checks on the same database, from a folder
whose ``build/ldpc_processor`` held copies of the build's synthesized
netlist, final database and GDS::

    signoff run signoff/ldpc_processor.toml --only power,ir -j 4 --out build/so_power
    PASS  power        3 of 3 items passed, 418 s
    PASS  ir           2 of 2 items passed, 551 s
    figures: power_mw=36.651

=======================  =====================  ==================
figure                   signoff_proc_revised   signoff_power_view
=======================  =====================  ==================
power                    37.68 mW               36.65 mW
macros                   17.39 mW               16.36 mW
leakage, all instances   1.098 mW               0.067 mW
static drop, VSS         0.355 %                0.355 %
static drop, VDD         0.271 %                0.271 %
power in the IR run      37.7 mW                36.7 mW
=======================  =====================  ==================

The remaining 0.36 mW over 16 mW is the read-data switching. It cannot be
moved into the 2 mW through the view, since it depends on the nets and
their loads, and the grid does feed it through the macros' drivers, so it
stays. The worst drop on each rail sits at a clock buffer (clkbuf_4_3_0_clk
on VDD, clkload2 on VSS), which is why 1 mW less over the banks leaves it
where it was.

Not run: the processor's whole sign-off with the new view, and the top's
power and IR checks. The top counts each partition at the processor run's
own power (37.68 mW now), so its 317.7 mW and its drop move only after the
processor's whole run is repeated.
