Units and internal interfaces
=============================

The top level, ``pilotfish_bdec``, holds two reset synchronizers and four units.
This page gives the signals between the units. Stage numbers are those of the
plan: a request taken at edge 0 is in S0 until edge 1, and the flops of stage k
load at edge k.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - contents
   * - ``bdec_ring_node``
     - ring
     - flit forwarding, packet decode, command register, acknowledge
       synchronizer, response flit
   * - ``bdec_table_port``
     - core
     - request synchronizer, core copy of the command, write slot request,
       control registers, counters, read result
   * - ``bdec_lookup``
     - core
     - ingress skid and credit check, S0 to S9, L0 and L1 key flops, the L2, L3,
       range-check and classifier SRAMs
   * - ``bdec_dispatch``
     - core
     - S10 ordering check, tracker with parked requests and their release
       register, wait queue, doorbell credit link, shadow pool with write-back
       buffers, trap storage and descriptor queue, firmware responses,
       completion queue and output registers

Every control flop (valid, state, pointer, counter, generation, ready) uses a
synchronous, active-high ``reset`` from the domain's reset synchronizer.
Payload flops that are read only behind a reset valid or state bit have no
reset, nor have the L0 and L1 key flops and the ring command register. Register banks wider than eight
bits with a load enable are clocked through ``bdec_clock_gate`` with
``test_enable`` on ``scan_en``. SRAMs are used only through the ``bdec_sram_*``
and ``bdec_regfile_128x64`` wrappers, and crossings only through
``bdec_sync2``.

Ring node and table port
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``cmd_req``
     - ring node
     - four-phase request, a ring-domain flop
   * - ``cmd_write``, ``cmd_table``, ``cmd_index``, ``cmd_data[255:0]``
     - ring node
     - command register, no reset, loaded only while ``cmd_req`` and the
       synchronized ``cmd_ack`` are both low; body flit k in bits 32k+31:32k
   * - ``cmd_ack``
     - table port
     - four-phase acknowledge, a core-domain flop
   * - ``cmd_result[31:0]``
     - table port
     - read value, loaded before ``cmd_ack`` rises and held while it is high

The table port synchronizes ``cmd_req``. When the synchronized request is high
and ``cmd_ack`` low, it copies the command (a qualified crossing). For a write
to tables 0 to 7 it raises ``slot_request`` two cycles after the copy loads, so
that the copy is stable for two cycles before any table captures it (the
multicycle path of two within ``core_clk``). The lookup answers with a one-cycle
``slot_grant`` in the cycle in which the slot enters S0. The table port raises
``cmd_ack`` 13 cycles after the grant, once the slot has left S11. Control
register writes load at the grant, and reads load ``cmd_result`` from the
register or counter. ``cmd_ack`` falls after the synchronized request falls.
A core reset clears ``cmd_ack`` and the slot state but not the copy.

``cmd_ack`` rises only if the synchronized request has stayed high since the
copy was taken. If the request falls first (a ring reset), the table port lets
a slot in flight finish and returns to idle without raising ``cmd_ack``. A stale
acknowledge from before a ring reset can then never be taken as the
acknowledge of the next command.

Table port and lookup
---------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``slot_request``
     - table port
     - a table write waits for a slot; held until ``slot_grant``
   * - ``slot_grant``
     - lookup
     - one cycle: the slot enters S0 now instead of a request
   * - ``slot_table``, ``slot_index``, ``slot_data``
     - table port
     - the core copy; stable from two cycles before the grant until
       ``cmd_ack`` rises
   * - ``enable``, ``raw_check``, ``aperture_base``, ``aperture_mask``
     - table port
     - control registers (mask reset value has bits 51:32 set)
   * - ``count_corrected[1:0]``, ``count_uncorrectable[1:0]``
     - lookup
     - number of range words (0 to 2) with a corrected or an uncorrectable
       error, registered at S8 for the request that left S7; only for
       requests, not slots
   * - ``count_unsupported``, ``count_dropped``, ``count_bad_response``
     - dispatch
     - one-cycle count pulses

The slot writes each table as it passes that table's stage: L0 and L1 keys at
S1 and S2, L2 at its read stage, L3 at its read stage, both range-check words at
their read stage, the classifier at its read stage. A write to table 7 (shadow)
travels to S9 and leaves on ``s9_slot``. Its data bits 63:0 enter the request's
data field at S0 and travel with the pipeline, because a path from the table
port straight to the S9 flops would cross the strip in one cycle.

Lookup and dispatch
-------------------

The lookup's S9 flops feed the dispatch's S10 logic directly.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``s9_valid``
     - a request is in S10 this cycle
   * - ``s9_slot``
     - a shadow-table write is in S10 this cycle (``s9_valid`` low); its word
       is ``s9_shadow_word`` and its data ``s9_data``, all bytes written
   * - ``s9_outcome``
     - 0 unsupported, 1 doorbell, 2 shadow, 3 trap, as the interface
       specification decides it
   * - ``s9_write``
     - the request carries data
   * - ``s9_function``
     - function; 0 for a miss
   * - ``s9_bar``, ``s9_offset``, ``s9_length``, ``s9_requester``, ``s9_tag``,
       ``s9_data``, ``s9_handle``
     - request fields for descriptors, doorbells and completions
   * - ``s9_byte_enables``
     - ``{last, first}`` DW byte enables from the header
   * - ``s9_shadow_word``
     - ``(shadow base + offset[12:3]) mod 1024``
   * - ``wait_free[4:0]``
     - dispatch: free wait-queue entries, from flops through an incrementer
   * - ``bubble_request``
     - dispatch: the wait queue or the head release slot asks the ingress for
       one cycle with no new request

The ingress keeps ``req_ready`` a flop. It may take a request only while every
request taken but not yet through the S10 decision (skid register up to the S9
flops) still has a free wait-queue entry, because each of them may have to
wait. When
``bubble_request`` is high the ingress leaves one cycle empty, at most once
every 16 cycles.
