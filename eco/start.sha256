15106597189782b91accac1eae0a69f283214d86a6e0d571a32cdd31ac669c6b  final.def
