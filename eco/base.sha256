99e2cb9407a9995ba348fb4be206d701c6bafcc9682a7ad26482e3a6ba5555ee  mte_part/final/mte_part.gds
15d770dee1c0d86a36afa145b4e4eb8104966d9e0e66675dd9f9ef8f31a98bdc  mte_top/final/mte_top.gds
