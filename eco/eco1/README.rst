ECO 1 patches
=============

These patches are the change of ECO 1 (Kowloon-LFIB ECO 1) against the
sources and documents of release 1.0 (commit e62ebfb): the lane RTL, the
reference model and vector generator, the testbench and the text of the
specification and interface. Release 1.1 (commit 1e36ab9) applied them to
a copy of the sources and built the ECO from the routed layouts of
release 1.0.

Since release 1.1 the sources carry the change: ``rtl/``, ``model/``,
``tests/cases`` and ``doc/`` have the patches merged, and ``tb/`` is the
testbench of release 1.1 with its vectors read from ``tests/cases``. The
patches therefore apply only to the sources of release 1.0 and are kept as
the record of the change. The ECO's own stages, configurations and
``make eco1`` are at commit 1e36ab9 (README, section Earlier releases).
