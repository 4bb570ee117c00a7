Known issues
============

Every missed target, failing test, unbuilt part and skipped check is listed here
with its reason. The README's status table points here.

Open
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason and state
   * - ``TLV_FULL`` unreachable
     - A telemetry TLV with 15 records and slots cannot fit inside the 256-byte
       window, so such frames give ``BEYOND_WINDOW``. At most 10 fit. The outcome
       is kept for transit mode. The ``tlv_full`` case shows ``BEYOND_WINDOW``.
   * - Misaligned HMAC TLV on input
     - A frame that arrives with an HMAC TLV off its 8n alignment is not refused.
       It is rewritten and keeps the misalignment, and the length decoder fails it.
