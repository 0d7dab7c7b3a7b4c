-- receiver sizing of the allocator handshakes: 8 entries, ready low while fewer than 5 free
const
  RX_ENTRIES: 8;
  RX_READY_MIN: 5;
