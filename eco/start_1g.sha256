898d7de91301ef890d20b4dc7095477d6487ac8ebc34f09ac2068b1053b701f3  release 2.1, 1 GHz, run 28
