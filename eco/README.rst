.. ==========================================================================
.. eco/README.rst : functional changes made on a released database
.. ==========================================================================

Functional ECOs
===============

A functional change after a release is made as an ECO on the released
final database: its patches of ``rtl/``, ``tb/`` and ``design.json`` go
into a folder ``eco/NAME`` of their own, and ``make ECO=NAME ...`` runs
the ECO stages on a patched copy (*Smolyan-MPS implementation flow*,
section 2.11). No ECO is open.

Release 1.1 was such a change (``eco/eco1``, on release 1.0's database).
Release 1.2 folds it into ``rtl/`` and ``tb/``; commit 94bf265 holds its
patches, its ``[frozen]`` table and its sign-off configuration.
