s/{psel penable pwrite/{psel pstrb penable pwrite/
