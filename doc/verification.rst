Verification
============

The engine is checked against an untimed, bit-exact reference model written
in Tcl (``model/mme_model.tcl``). The model runs the packet stream in order,
step by step, with the arithmetic of :doc:`spec`. A generator
(``model/gen_cases.tcl``) writes each test case as a pair of files in
``tests/cases/``, which are generated and committed with the generator. The
self-checking testbench ``tb/mme_tb.sv`` drives the input file into the
engine with its own timing (gaps, holds, backpressure, strobe placement) and
compares the egress stream word for word with the output file. Results
depend only on the order of packets, strobes and resets, never on their
spacing, so one case serves every timing.

Case files
----------

Both files are read by ``$readmemh``. Each line is one 72-bit word, 18 hex
digits, with an opcode in bits 71:64 and an argument in bits 63:0. A comment
line starts with ``//``.

``NAME.in.hex``:

====== ====================================================================
opcode meaning
====== ====================================================================
01     ingress beat, ``tdata`` = argument, ``tlast`` low
03     ingress beat, ``tdata`` = argument, ``tlast`` high
10     one step strobe, after the previous beat is accepted and no later
       than the edge that accepts the next beat that has ``tlast`` high
20     reset: ``rst_n`` low for argument cycles (at least 2), starting
       four cycles after the previous beat is accepted
30     idle: offer nothing for argument cycles
40     drain: wait until every expected result so far has arrived
ff     end of case
====== ====================================================================

``NAME.out.hex``:

====== ====================================================================
opcode meaning
====== ====================================================================
01     egress beat, ``tdata`` = argument, ``tlast`` low
03     egress beat, ``tdata`` = argument, ``tlast`` high
20     a reset in the input stream: expected packets before this mark that
       had not fully arrived when reset asserted are dropped
ff     end of case
====== ====================================================================
