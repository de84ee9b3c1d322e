import sys
import xml.etree.ElementTree as ElementTree


def main(path):
    root = ElementTree.parse(path).getroot()
    rules = {category.findtext("name") for category in root.iter("category")}
    if not any(rule.startswith("Ant.b_") for rule in rules):
        print(f"antenna_strict: {path} has no antenna rules, so the deck did not run")
        return 1

    counts = {}
    for item in root.find("items").iter("item"):
        rule = item.findtext("category").strip("'")
        counts[rule] = counts.get(rule, 0) + 1

    for rule, count in sorted(counts.items()):
        print(f"{rule}: {count} markers")
    total = sum(counts.values())
    print(f"antenna_strict: {total} markers over {len(rules)} rules")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
