..
   ===========================================================================
   verification.rst
   Bullfinch reference model, test cases and testbench
   ===========================================================================

===========================
Bullfinch verification
===========================

1 Test case files
=================

``model/gen_cases.py`` runs the reference model and writes every case into
``tests/cases/``. The generated files are committed together with the
generator. Each case NAME has two text files, whose first line is a comment
that starts with ``#`` and names the generator.

The command file ``NAME.cmd`` holds one packet a line.

===========  =========================================================
Column       Content
===========  =========================================================
1            cmd_type, one hexadecimal digit
2            cmd_data, 32 hexadecimal digits, most significant first
===========  =========================================================

The vertex file ``NAME.vtx`` holds one expected vertex a line, in output
order.

===========  =========================================================
Column       Content
===========  =========================================================
1            vtx_tag, 2 hexadecimal digits
2            vtx_data, 48 hexadecimal digits, most significant first
===========  =========================================================

A case that contains a reset is split in two parts, NAME_a and NAME_b. The
packets of part b are sent after the reset. Part b loads every patch and
weight entry that it reads.
