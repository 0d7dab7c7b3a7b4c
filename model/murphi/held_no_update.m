-- held entry not updated by writes: a ring write between the read and the write of a report
-- update is lost (expected to fail)
const
  HELD_WRITE_UPDATE: 0;
