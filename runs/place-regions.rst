Port units held to the strips
=============================

The plan puts the port logic in the 18 um strips and each bank's logic in the
channel of its pair. Two runs held those registers to inclusive regions,
with the scratch constraints of ``place-first.rst``.

The first held the units by instance path to the whole strip, and each
bank's registers (``g_bank[k]``) to the whole channel of its pair. West were
``u_ingest``, ``u_crc`` and ``u_response``, east ``u_probe``, ``u_record``,
``u_spill.u_fill_in`` and ``u_spill.u_spill_out``. The worst path went from
-284 to -1031 ps:

::

    u_spill.u_fill_in.out_data  fil_valid -> out_data[39]/D
        slack -1031.0  logic 201.7  buffers 539.2  wire 604.4  distance 20 um  length 966 um
    g_bank[6].u_bank.bank_rsp  req[72] -> bank_rsp[27]/D
        slack -879.4  logic 315.6  buffers 887.5  wire 496.2  distance 155 um  length 1031 um

The registers spread along the full height of a strip or channel, and each
valid or ready that loads a 128-bit register's enables became a net of
hundreds of micrometres.

The second held each port unit to the stretch of strip along its own pins,
10 um beyond them, and left the banks free. The ingest paths from
``cmd_hdr`` met, but the record, probe and fill units got worse than when
free:

::

    u_compare.mismatch_q  u_record.head[41] -> mismatch_q/D
        slack -475.8  logic 486.9  buffers 481.4  wire 389.2  distance 190 um
    u_probe.u_output.out_data  cand_ack[1] -> out_data[0]/D
        slack -181.3  logic 355.6  buffers 408.6  wire 278.9
    u_spill.u_fill_in.out_data  out_valid -> out_data[80]/D
        slack -147.0  logic 178.5  buffers 488.5  wire 315.0

The record head feeds 14 to 16 gates of compare logic in the centre, the
probe output takes a 9:1 choice from all banks, and the fill register's
enables fan out to the data registers. Held to the east strip, each of these
pulls its whole cone across the east bank band.

.. list-table::
   :header-rows: 1

   * - regions
     - setup WNS (ps)
     - setup TNS (ns)
   * - none (``place-first.rst``)
     - -284.4
     - -120.1
   * - port units to whole strips, banks to channels
     - -1031.0
     - -1233.7
   * - port units along their pins
     - -475.8
     - -37.7

Decision: only the command registers (``u_ingest``) and the two through-bus
stages keep a region. The other port units and the banks are placed freely.
The hold figures of the second run are not valid, because its scratch
multicycle on ``scan_en`` also covered the ``sns_clk`` flops.
