s/assign owed_next = 3'(owed) - 3'(owed_word) + 3'(owed_add);/assign owed_next = 3'(owed) - 3'(owed_word) + 3'(lost_starts);/
