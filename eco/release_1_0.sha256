692fee3a82428151412230ecf98ae76311b5310a862b43378c0a2b4cf60a3224  outwash_blm.gds
