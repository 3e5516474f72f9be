9d95cc1819cfa18191d98a1aa08b41bdac0f64964e1cbf140ea8c71fdb751f84  7_final.odb
ccdee3859111caa4b559308f8241cd507521590943ad08043714cace6b4fb194  pam.def
8f186d8c8ef6e1a41e347faabb989850bd2b41ac0c3b37eaf6214b52e74656cc  pam.v
