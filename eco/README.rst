.. ==========================================================================
.. eco/README.rst : changes made on a released database
.. ==========================================================================

Changes on a released database
==============================

A change after a release is made on the released final database. Its
patches of ``rtl/``, ``tb/``, ``design.json`` and the own tests go into
a folder ``eco/NAME`` of their own, and ``make ECO=NAME ...`` runs the
change's stages on a patched copy (*Smolyan-MPS implementation flow*,
section 2.11). No change is open: every target of a change needs
``ECO=NAME``.

Release 1.4 was ``eco/eco2``, a metal-only change on release 1.3: the
cache chain enable, configuration select 3. Its file ``spares.txt``
gave the change as gates of the spare cell mix, with the nets that
they tap and the loads that move to them, and the layout stage mapped it
onto free spares of release 1.3's clusters. Commit 512c766 holds it with
its sign-off configuration, and release 1.5 folds it into ``rtl/``,
``tb/``, ``design.json`` and ``tests/``.

Release 1.1 was a functional ECO with new cells (``eco/eco1``, on
release 1.0's database). Release 1.2 folds it into ``rtl/`` and ``tb/``;
commit 94bf265 holds its patches, its ``[frozen]`` table and its
sign-off configuration.
