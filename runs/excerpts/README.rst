Report excerpts
===============

Copies of the reports that decided the last runs, kept because the build folder is not part of the repository. They
were copied unchanged from the build: the check tables that ``signoff run signoff/mbr_chan.toml --record`` (run 024)
and ``signoff run signoff/mbr_top.toml --record`` (run 026) printed, and the reports that ``make check-flat``,
``make check-clocks`` and ``make check-cells`` wrote under ``build/checks`` on the layouts of those runs. ``make signoff``
writes them all again.
