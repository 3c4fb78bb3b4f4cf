Verification
============

The block is verified at the top level by one self-checking testbench,
``tb/rake_tb.sv``, which compares every LLR word and its arrival cycle, and
every byte that leaves the register ring, with the reference model in
``model/rake_model.py``. The slices are tested where they stand, inside the
top. Test inputs are written by ``tests/cases/gen_cases.py`` and the expected
outputs by the model. Both are generated files, committed together with their
generators, and ``make cases`` writes them again.

Test case files
---------------

Each run ``NAME`` has a folder ``tests/cases/NAME`` with these files. All are
text files of hexadecimal numbers, one per line, for ``$readmemh``.

================= ====================================================================
File              Line contents
================= ====================================================================
``stim.hex``      one line per ``clk`` cycle ``k``: 329 bits (83 digits), bit 328
                  ``rst_n``, bits 327:320 ``sym_valid``, bits 319:0 ``sym_data``
``ring.hex``      one line per ``clk_ring`` cycle ``m``: 10 bits (3 digits), bit 9
                  ``rst_ring_n``, bit 8 ``ring_in_valid``, bits 7:0 ``ring_in_data``
``llr.hex``       one line per expected LLR word, in order of cycle and then stream:
                  100 bits (25 digits), bits 99:68 the cycle, bits 67:36 the cycle in
                  which the symbol's last finger word was at the west edge, bits 35:32
                  the stream, bits 31:0 the data
``ring_out.hex``  one line per expected ring output byte: 40 bits (10 digits), bits
                  39:8 the ``clk_ring`` cycle, bits 7:0 the byte
``meta.hex``      four lines: number of ``clk`` cycles, number of ``clk_ring`` cycles,
                  number of lines of ``llr.hex``, number of lines of ``ring_out.hex``
================= ====================================================================

``gen_cases.py`` writes ``stim.hex`` and ``ring.hex``. The model reads them and
writes ``llr.hex``, ``ring_out.hex`` and ``meta.hex``.

Clocks and sampling
-------------------

With ``P`` the ``clk`` period (8.68 ns, given to the testbench as
``+period_ns``), rising edge ``k`` of ``clk`` is at ``P/2 + k*P``. The testbench
samples the outputs of cycle ``k`` at time ``k*P`` and then applies line ``k`` of
``stim.hex``. Rising edge ``m`` of ``clk_ring`` is at ``26.111 + 50*m`` ns, and
the ring outputs of ring cycle ``m`` are sampled, and line ``m`` of ``ring.hex``
applied, at ``1.111 + 50*m`` ns. No edge of one clock falls within 1 ps of an
edge of the other, so the crossings behave the same way in the model and in
simulation.

The model simulates both clocks edge by edge in time order with these
figures.
