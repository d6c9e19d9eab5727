# Bad input of the hold budget check: the report loses the budget line of the strobes group
/^budget strobes /d
