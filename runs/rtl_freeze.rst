RTL freeze
==========

The RTL is frozen at commit ``6592c92``: the files in ``rtl/`` and ``sram/`` as they stand there,
which every run of the first full pass synthesized (run ``synth-w4`` and the CI's synthesis give
142,367 cells from them). From here on an RTL change needs a reason from a report, a review
finding or a failing test, and its commit message names that reason.

The misses known at the freeze that may call for an RTL change are the sustained query rate
(62.5 walker-cycles per query against 48, a measured figure of the bench) and the size (about
three times the planned instances at the lowest legal number of walkers). Neither is changed by
the first full pass, whose purpose is to measure every layout and timing check on this RTL.

The coverage check of the sign-off command runs in CI from the freeze on
(``make ci``, with ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``). At the freeze it
reads 100% of lines (1,028 of 1,028) and 98.5% of branches (393 of 399), against 90% for each.
