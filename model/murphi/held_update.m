-- a write issued to the held index updates the held entry
const
  HELD_WRITE_UPDATE: 1;
