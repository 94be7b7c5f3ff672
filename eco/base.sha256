b5d5febe0201f20e1ab4377017a3f6d1d62dbe7fa2182b658062f5dd39c62d05  mte_part/final/mte_part.gds
5749217f5a998eb5f2a6697b409a125aad7b60569ad1c9cde8b7edea35725a92  mte_top/final/mte_top.gds
