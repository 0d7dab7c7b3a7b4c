-- receiver sizing first planned: 4 entries, ready low while fewer than 4 free (expected to fail)
const
  RX_ENTRIES: 4;
  RX_READY_MIN: 4;
